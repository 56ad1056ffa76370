Run R14: release 1.0 from an empty build folder, the mend's start
=================================================================

Run R14 builds release 1.0's block again from an empty build folder, at
12 threads, in a fresh clone at commit c5aa15a, so that the ECO with the
synchronized clear of the settings exchange can be laid out on it. The
machine that held R13's build had been replaced, and its build folder with
it. Commits after d45d9d8 change no RTL, constraint, base flow script or
setup file, so R14 builds release 1.0's sources with R13's command:
``make THREADS=12 ECO_ROUNDS=2 build/fretsaw_trm/6_final.gds``, started at
01:18 on 30 December.

Stages
------

============================ ================================ ===============
Stage                        md5 of R10, R13 and R14          R14 saved it at
============================ ================================ ===============
``1_synth.v``                c7d1d88eaf9294d6cfdff3d1525f47de 01:19
``2_floorplan.odb``          7d261ea597743966d8fe8aca0be1d724 01:20
``3_place.odb``              6acd88795a19e13954e8fcec6f2b9013 01:45
``4_1_cts.odb``              5c53a1aa68100561cb07cf9f1387f6ed 01:47
``4_2_cts_shift.odb``        7c40ef3aa461c5e9161c6d1d599e9490 01:50
``4_cts.odb``                1a4493a0e77eb9837b7c02a6138cce82 01:54
``5_1_grt.odb``              5ad3fb3df3da796aeb7fe04d3afe08c9 02:06
``5_2_route_unrepaired.odb`` f403000f8179822a075b41775d5906e2 03:28
============================ ================================ ===============

R13's record gives R10's md5 of the stages up to the global route by their
first eight digits, and R14's agree with those digits; the synthesized
netlist and the detailed route agree in full. The detailed route took 1 h
22 min.

The antenna rounds (``5_2_route``) started at 03:28. Their first round found
148 nets over the ratio and inserted 316 diodes, as R13's did, and its
detailed route was still going at 06:00, with 5 violations left after its
40th iteration. R13's three rounds took 2 h 31 min in all.

The rest of the run is left for the stages after it: the antenna rounds,
fill, both ECO rounds, the routed ECO stage and the final database. The
same command in the same clone goes on from the last saved database. In a
fresh checkout the sources are newer than the saved databases, so make
starts again from synthesis unless the databases are marked up to date
first, in stage order.
