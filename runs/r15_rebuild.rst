Run R15: release 1.0 from an empty build folder, for the mend's layout
======================================================================

Run R15 builds release 1.0's block again from an empty build folder, at
12 threads, in a fresh clone at commit cae3218, so that the ECO with the
synchronized clear of the settings exchange can be laid out on it. The
machine that held R14's build had been replaced, and R14's build folder
with it. Commits after d45d9d8 change no RTL, constraint, base flow script
or setup file, so R15 builds release 1.0's sources with R13's and R14's
command: ``make THREADS=12 ECO_ROUNDS=2 build/fretsaw_trm/6_final.gds``,
started at 22:30 on 30 December.

Stages
------

============================== ================================ ===============
Stage                          md5 of R15, equal to R10's       R15 saved it at
============================== ================================ ===============
``1_synth.v``                  c7d1d88eaf9294d6cfdff3d1525f47de 22:31
``2_floorplan.odb``            7d261ea597743966d8fe8aca0be1d724 22:31
``3_place.odb``                6acd88795a19e13954e8fcec6f2b9013 22:54
``4_1_cts.odb``                5c53a1aa68100561cb07cf9f1387f6ed 22:56
``4_2_cts_shift.odb``          7c40ef3aa461c5e9161c6d1d599e9490 22:59
``4_cts.odb``                  1a4493a0e77eb9837b7c02a6138cce82 23:03
``5_1_grt.odb``                5ad3fb3df3da796aeb7fe04d3afe08c9 23:14
``5_2_route_unrepaired.odb``   f403000f8179822a075b41775d5906e2 00:25
``5_2_route.odb``              060eba02b41d5cd69ef560128e9c1382 03:24
``6_1_fill.odb``               df3c58b053043ff038267a6f1c43c28c 03:24
``6_2_eco_shift.odb``          a89529357043d99b9857187f0dca470a 03:27
============================== ================================ ===============

R15's ``3_1_global_place.odb`` has md5 36b16cd5b1f4e22193f5198c67f3b4e3,
which no earlier record gives. The detailed route took 1 h 11 min.

Each md5 equals R10's and R13's as their records give them (the stages
from the floorplan to the global route by their first eight digits in
R13's record), and R14's for every stage that R14 saved, through
``5_2_route_unrepaired.odb``.

The antenna rounds (``5_2_route``) ran from 00:25 to 03:24 on 31
December, the same three rounds as R13's: 148 nets over the ratio and 316
diodes, then 15 nets and 36 diodes, then 4 nets and 4 diodes, after which
no net was over the ratio. The first ECO round's functional repair
(``6_2_eco``) started at 03:27 and was still running when this record was
written; R13's took 2 h 16 min.

Left for the stages after it: both ECO rounds' functional repairs, the
second round's shift repair, the routed ECO stage and the final database.
The same command in the same clone goes on from the last saved database.
In a fresh checkout the sources are newer than the saved databases, so
make starts again from synthesis unless the databases are marked up to
date first, in stage order.
