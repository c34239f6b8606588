.. =====================================================================
.. rebuild_2.3.rst   release 2.3 rebuilt and signed off from its tag
.. =====================================================================

==========================
Release 2.3 rebuild
==========================

Release 2.3 (commit 1dab6c2, ``runs/release_2.3.rst``) was built and
signed off again from its tag in a fresh clone on 2026-12-24, while release
2.4 was made and the lock held the limits alone. Both levels came out equal
to the release 2.3 run, byte for byte, except for the date records in the
GDS streams, and both sign-off runs gave the release's verdicts and
figures.

1 Run
=====

A clone of main in a folder beside the project, checked out at commit
``1dab6c20521876a1bceb65749ebab5876c69deec``, with ``build`` a link to a
new empty folder, ran ``make signoff`` from 14:32 to 15:30 UTC at the
Makefile's thread counts (8 for the layout, 4 for synthesis), as the
release run did. It exited 2 on the lane's utilization alone, as the
release run did, with these verdicts::

    SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stompbox_fec_eco: 32 passed; not applicable: rebuilt, faults

Its own start check passed on the rebuilt release 2.2 top
(``build/stompbox_fec/final.def is release 2.2's top``), and of the 98
figures of the top's sign-off and the 86 of the lane's only
``rtl_simulation_s``, the simulation's wall time, differs from the release
run. Setup +0.750448 ns, hold +0.050934 ns, skew 0.181335 ns and 57.567 mW
at the top are those of the release run.

2 Comparison
============

The following table compares each file with that of the release 2.3 run,
whose build folder was kept (SHA-256, first sixteen digits). The GDS
streams were compared record by record with the library and structure date
records set aside, and hold the same records in the same order.

============================================== ================ ================ ===================
File                                           Release          Rebuild          Result
============================================== ================ ================ ===================
``fec_lane/synth.v``                           b7517f6673839f4f b7517f6673839f4f identical
``fec_lane/final.v``                           52068f2210db10b2 52068f2210db10b2 identical
``fec_lane/final.def``                         1503f078f56d9005 1503f078f56d9005 identical
``fec_lane/final.spef``                        415919eceaa24670 415919eceaa24670 identical
``fec_lane/views/fec_lane.lef``                3414c769d690d9d1 3414c769d690d9d1 identical
``fec_lane/views/..._slow_1p08V_125C.lib``     2e29341dd45f5860 2e29341dd45f5860 identical
``fec_lane/views/..._typ_1p20V_25C.lib``       93df657c4eb960ac 93df657c4eb960ac identical
``fec_lane/views/..._fast_1p32V_m40C.lib``     751d5c3dc65bba51 751d5c3dc65bba51 identical
``stompbox_fec/synth.v`` (release 2.2's)       418e98b7e47d41dc 418e98b7e47d41dc identical
``stompbox_fec/final.def`` (release 2.2's)     10c11e99ad944d43 10c11e99ad944d43 identical
``input_backpressure/synth.v``                 a60248fb797d3411 a60248fb797d3411 identical
``input_backpressure/final.v``                 6c3fedd0cc48412e 6c3fedd0cc48412e identical
``input_backpressure/final.def``               f7cd8b91eceee448 f7cd8b91eceee448 identical
``input_backpressure/final.spef``              f003b816af8e5198 f003b816af8e5198 identical
``fec_lane/final.gds`` (1,725,183 records)     37ee7aa21a551b30 de8e21f7b0fb1477 dates differ
``input_backpressure/final.gds`` (4,810,728)   81b6884643dc6a5d 50b1b3f9d7aca9b3 dates differ
============================================== ================ ================ ===================

3 Digest
========

The changed top's ``final.def`` has the SHA-256
``f7cd8b91eceee448ab64f1249a880a23f1a24fd84ad3cdc3143584b5fd03c02f``. It is
taken from the hand-off manifest of the release 2.3 run, whose build folder
still exists (the source column of the top's SPEF rows), and the rebuild
above matches it. ``runs/release_digests.tsv`` holds it with the lane's and
release 2.2's, and ``make rebuild-2.3`` at main builds the tag's targets
(``finish-lane views-lane finish-top eco-start eco-source eco-netlist
eco-gds``) in a worktree of the tag and compares both levels with it. On
main at commit 705a848 it gave::

    pass  v2.3 fec_lane build/fec_lane/final.def sha256 1503f078f56d90057c7e5d61db0a8b722edc35ad585fd86befc886f510db121c
    pass  v2.3 stompbox_fec build/input_backpressure/final.def sha256 f7cd8b91eceee448ab64f1249a880a23f1a24fd84ad3cdc3143584b5fd03c02f

With one digit of the top's digest changed in a copy of the table, the
same comparison on the clone above fails (``FAIL  v2.3 stompbox_fec ...
release run a7cd8b91...``, exit 1).

Once the testbench is locked again, ``make signoff`` stops at this tag's
lock check, and the sign-off of section 1 stands as the tag's.
