Run 32: clean-checkout sign-off of the six levels
=================================================

Release 1.4 is commit bb12488. A clean clone of it, beside the project so
that ``lock`` compared the locked files, with an empty ``build/`` and an
empty ``HOME``, ran the whole sign-off of every level in one command::

   make -j 3 SIGNOFF_JOBS=5 signoff

The command first builds the base's and the compact's layouts and views,
which other levels read, and then runs the six level targets three at a
time, each in its own build, check and sign-off folders. No hand was put
in the second attempt below.

Second attempt
--------------

The second attempt started at 08:15 from a fresh clone and ended at
10:18 with exit status 0, in 2 hours 4 minutes (7,413 s). The base's and
the compact's layouts and views took 3 minutes. The levels then ran in two
waves of three::

   == signoff ssw_compact started 08:18:02
   == signoff ssw_compact_a1 started 08:18:02
   == signoff ssw started 08:18:02
   == signoff ssw passed at 09:11:48, log build/signoff/ssw.log
   == signoff ssw_compact passed at 09:13:38, log build/signoff/ssw_compact.log
   == signoff ssw_compact_a1 passed at 09:24:08, log build/signoff/ssw_compact_a1.log
   == signoff ssw_stepb passed at 10:03:51, log build/signoff/ssw_stepb.log
   == signoff ssw_156 passed at 10:10:01, log build/signoff/ssw_156.log
   == signoff ssw_lp passed at 10:18:51, log build/signoff/ssw_lp.log

Each level passed the whole sign-off and every check of the project's
own::

   SIGNOFF PASS ssw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_stepb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_156: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_compact_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_lp: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` wrote each level's figures to the clone's ``runs/signoff.csv``
rather than comparing them, as a run with ``--record`` does. Every layout came out byte for byte as released or
signed off:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - GDS
     - Setup, hold (ns)
     - Power (mW)
   * - ``ssw``
     - 9725e3d0
     - 865901ef
     - +0.794, +0.075
     - 24.302
   * - ``ssw_stepb``
     - ee2b8704
     - fe678c80
     - +0.793, +0.071
     - 24.312
   * - ``ssw_156``
     - ec11446d
     - bd79e116
     - +0.599, +0.094
     - 26.804
   * - ``ssw_compact``
     - 93be0bd2
     - bea6b5a6
     - +0.767, +0.053
     - 24.093
   * - ``ssw_compact_a1``
     - b757bca1
     - 37ec1002
     - +0.011, +0.053
     - 24.099
   * - ``ssw_lp``
     - 78f81f06
     - 084eebef
     - +1.009, +0.090
     - 22.645

The power records of the base and the low-power level gave the clock parts
of runs 29 and 31 (6.680 and 5.148 mW), the low-power level's idle ratio
was 8.88% and its abstract matched the base's (215 items). The machine's
free memory stayed above 8.7 GB, with the low-power level's release run
beside the first 17 minutes and its extra-rules DRC beside the rest.

First attempt
-------------

The first attempt started at 06:30 on the same commit, while the project's
checkout ran release runs of A1 and the low-power level and the
low-power level's extra-rules DRC. The base's and the compact's layouts and
views took 4.5 minutes. The first three levels then passed::

   == signoff ssw_stepb passed at 07:33:43, log build/signoff/ssw_stepb.log
   == signoff ssw passed at 07:35:06, log build/signoff/ssw.log
   == signoff ssw_156 passed at 07:40:30, log build/signoff/ssw_156.log

``SIGNOFF PASS ssw`` (29 passed), ``SIGNOFF PASS ssw_stepb`` (30) and
``SIGNOFF PASS ssw_156`` (30), each with every own check, and their layouts
came out byte for byte as released (9725e3d0/865901ef, ee2b8704/fe678c80,
ec11446d/bd79e116). With the compact, A1 and the low-power level running
beside the two runs of the project's checkout, the machine ran out of
memory at 08:13 and the kernel stopped the low-power level's sign-off
process (6.4 GB) after its ``corners`` check. The attempt was stopped by
hand, the extra runs of the project's checkout were ended or moved, and
the second attempt ran from a fresh clone.
