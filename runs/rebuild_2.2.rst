.. =====================================================================
.. rebuild_2.2.rst   release 2.2 rebuilt from its tag
.. =====================================================================

==========================
Release 2.2 rebuild
==========================

Release 2.2 (commit 057d0a9, ``runs/release_2.2.rst``) was built again from
its tag in a fresh clone on 2026-12-24, while release 2.3 was made, to show
that the tag still gives the databases on which release 2.3 is changed in
metal. The rebuild is compared with the build folder of the release 2.2 run
itself, which was kept. Both levels came out equal, byte for byte, except
for the date records in the two GDS streams, whose records are otherwise
identical.

1 Run
=====

A clone of main in a folder beside the project, with ``build`` a link to a
new empty folder, ran these commands::

    make release-tags
    git checkout v2.2
    make finish-lane views-lane finish-top

``make release-tags`` created the eight tags v1.0 to v2.2 and passed
(``8 release tags, 8 release records``), with ``v2.2`` on commit
``057d0a94689c8fdb0e3d32e8a189af2d9fec167f``. The build exited 0 at the
Makefile's thread counts (8 for the layout, 4 for synthesis), as the release
run did.

2 Comparison
============

The following table compares each file with that of the release 2.2 run
(SHA-256, first sixteen digits). The GDS streams were compared record by
record with the library and structure date records set aside: both hold
the same records in the same order (1,725,183 for the lane and 4,808,146
for the top).

============================================ ================ ================ ===================
File                                         Release          Rebuild          Result
============================================ ================ ================ ===================
``fec_lane/synth.v``                         b7517f6673839f4f b7517f6673839f4f identical
``fec_lane/final.v``                         52068f2210db10b2 52068f2210db10b2 identical
``fec_lane/final.def``                       1503f078f56d9005 1503f078f56d9005 identical
``fec_lane/final.spef``                      415919eceaa24670 415919eceaa24670 identical
``fec_lane/views/fec_lane.lef``              3414c769d690d9d1 3414c769d690d9d1 identical
``fec_lane/views/..._slow_1p08V_125C.lib``   2e29341dd45f5860 2e29341dd45f5860 identical
``fec_lane/views/..._typ_1p20V_25C.lib``     93df657c4eb960ac 93df657c4eb960ac identical
``fec_lane/views/..._fast_1p32V_m40C.lib``   751d5c3dc65bba51 751d5c3dc65bba51 identical
``stompbox_fec/synth.v``                     418e98b7e47d41dc 418e98b7e47d41dc identical
``stompbox_fec/final.v``                     2c13fd55833abe3a 2c13fd55833abe3a identical
``stompbox_fec/final.def``                   10c11e99ad944d43 10c11e99ad944d43 identical
``stompbox_fec/final.spef``                  7f12de1251930cec 7f12de1251930cec identical
``fec_lane/final.gds``                       64c9b357fbf5a11b d38043c4bfdf2fb8 dates differ
``stompbox_fec/final.gds``                   cb17ce988a20caa4 f42f9ed014b44c11 dates differ
============================================ ================ ================ ===================

The top's ``final.def`` matches the SHA-256 that release 2.3's start check
holds (``eco/input_backpressure/layout.mk``), which the release 2.3 run
checks again on its own rebuild.

3 Sign-off from the tag
=======================

While release 2.4 was made, with the lock holding the limits alone, a
fresh clone of main beside the project, checked out at commit
``057d0a94689c8fdb0e3d32e8a189af2d9fec167f`` with ``build`` a link to a new
empty folder, ran ``make signoff`` from 15:30 to 16:16 UTC on 2026-12-24.
It exited 2 on the lane's utilization alone, as the release 2.2 run did,
with these verdicts::

    SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stompbox_fec: 31 passed; not applicable: frozen, rebuilt, faults

Of the 93 figures of the top's sign-off and the 86 of the lane's, only
``rtl_simulation_s``, the simulation's wall time, differs from the release
run: setup +0.750557 ns, hold +0.050948 ns, skew 0.181257 ns and 57.578 mW
at the top. The netlists, DEFs, SPEF and views of this build equal those of
the release run, byte for byte, and the GDS streams differ in their date
records alone. The flat timing of the top ended at +0.569 ns setup and
+0.065 ns hold, and of the lane at +0.569 and +0.127 ns, as in the release.

The top's ``final.def`` has the SHA-256
``10c11e99ad944d435b1e4e955fa80932489c71875f228a8c17f2140cf0f0b3f0`` of the
release run's hand-off manifest. ``make rebuild-2.2`` at main builds the
tag's targets in a worktree and compares both levels with
``runs/release_digests.tsv``::

    pass  v2.2 fec_lane build/fec_lane/final.def sha256 1503f078f56d90057c7e5d61db0a8b722edc35ad585fd86befc886f510db121c
    pass  v2.2 stompbox_fec build/stompbox_fec/final.def sha256 10c11e99ad944d435b1e4e955fa80932489c71875f228a8c17f2140cf0f0b3f0

Once the testbench is locked again, ``make signoff`` stops at this tag's
lock check, and this sign-off stands as the tag's.
