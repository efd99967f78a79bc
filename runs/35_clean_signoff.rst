Run 35: clean-checkout sign-off of the six levels on a replaced machine
=======================================================================

A clean clone of commit e7fcda8, beside the project so that ``lock``
compared the locked files, with an empty ``build/`` and an empty ``HOME``,
ran::

   make -j 3 SIGNOFF_JOBS=5 signoff

e7fcda8 carries release 1.4's flow, RTL, constraints and sign-off
configuration; its Makefile runs the six level targets by one static
pattern rule in place of six rules of the same shape. The next commit,
06202c9, changes only how that rule names make, so that ``make -n`` prints
a level's sign-off rather than running it.

It started at 14:39 and ended with exit status 0 in 2 hours 11 minutes
(7,838 s), with no hand in it, beside the test command from another clean
clone for its first 21 minutes and, for 47 minutes, beside a sign-off run
in the project's checkout that a dry run had started by mistake (stopped by
hand at 15:31; it wrote nothing that is committed). The machine's free
memory fell to 1 GB once, at 15:29, with four sign-off runs at once. The
levels ran in two waves of three::

   == signoff ssw started 14:44:15
   == signoff ssw_stepb started 14:44:15
   == signoff ssw_156 started 14:44:24
   == signoff ssw passed at 15:51:11, log build/signoff/ssw.log
   == signoff ssw_stepb passed at 15:53:05, log build/signoff/ssw_stepb.log
   == signoff ssw_156 passed at 16:00:59, log build/signoff/ssw_156.log
   == signoff ssw_compact passed at 16:38:51, log build/signoff/ssw_compact.log
   == signoff ssw_compact_a1 passed at 16:48:48, log build/signoff/ssw_compact_a1.log
   == signoff ssw_lp passed at 16:50:21, log build/signoff/ssw_lp.log

Each level passed the whole sign-off and every check of the project's
own::

   SIGNOFF PASS ssw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_stepb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_156: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_compact_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Every layout came out byte for byte as released (DEF and GDS sha256
prefixes 9725e3d0/865901ef, ee2b8704/fe678c80, ec11446d/bd79e116,
93be0bd2/bea6b5a6, b757bca1/37ec1002 and 78f81f06/084eebef), and
``record`` left the clone's ``runs/signoff.csv`` unchanged: every
recorded figure came out as committed.
