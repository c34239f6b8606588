.. =====================================================================
.. rebuild_2.0.rst   release 2.0 rebuilt from its tag
.. =====================================================================

==========================
Release 2.0 rebuild
==========================

Release 2.0 (commit 949635a, ``runs/release_2.0.rst``) was built again from
its tag in a fresh clone, on 2026-12-23, to show that the tag still gives
its databases while release 2.1 was made. The release run's own build
folder was not kept, so the rebuild is compared with a build of main at
commit a4931c8 made the same day in the project's own build folder: the
commits between 949635a and a4931c8 change only the README, the documents,
the pictures and the run records, and no file that the build reads. Both
levels came out equal, byte for byte, except for the date records in the
two GDS streams, and the figures match the release record.

1 Run
=====

A clone of main, with no tags, ran these commands, with ``build`` a link to
a new empty folder::

    make release-tags
    git checkout v2.0
    git rev-parse HEAD
        949635a5fbb1e4599e239eeab8f75984598f77d4
    make finish-lane views-lane finish-top

``make release-tags`` created the six tags v1.0 to v2.0 and passed. The
build exited 0 between 22:48 and 22:50 UTC at the Makefile's thread counts
(8 for the layout, 4 for synthesis), as the release run did, and the clone's
working tree stayed clean apart from the ``build`` link.

2 Comparison
============

The following table compares each file with that of the build of a4931c8
(MD5, first eight digits).

========================================== ========= ========= ===================
File                                       a4931c8   v2.0      Result
========================================== ========= ========= ===================
``fec_lane/synth.v``                       49472a11  49472a11  identical
``fec_lane/final.def``                     1a31c33a  1a31c33a  identical
``fec_lane/final.gds``                     ff051c47  fe626607  dates differ
``fec_lane/views/..._slow_1p08V_125C.lib`` 45d15ff9  45d15ff9  identical
``fec_lane/views/..._typ_1p20V_25C.lib``   8063869e  8063869e  identical
``fec_lane/views/..._fast_1p32V_m40C.lib`` 7f3c5463  7f3c5463  identical
``fec_lane/views/fec_lane.lef``            41fa8c7d  41fa8c7d  identical
``fec_lane/reports/final_summary.rpt``     84ad79e1  84ad79e1  identical
``stompbox_fec/synth.v``                   7b475a8b  7b475a8b  identical
``stompbox_fec/final.def``                 7321f1a0  7321f1a0  identical
``stompbox_fec/final.v``                   9df6a408  9df6a408  identical
``stompbox_fec/final.spef``                7baad9ce  7baad9ce  identical
``stompbox_fec/final.gds``                 d4fa5475  6a5d9d1b  dates differ
``stompbox_fec/reports/final_summary.rpt`` 558ee717  558ee717  identical
========================================== ========= ========= ===================

The two GDS streams of each level have the same length. With the date
records of the library header and of every structure set to zero (207
records in the lane, 419 in the top), both streams of each level have the
same MD5 (lane 21eca200..., top 42f6ad9a...). The same comparison of the
lane's stream with a copy that has one bit flipped gives another MD5.

The flow's summaries read as follows (lane, then top)::

    worst slack max 0.466     worst slack max 0.646
    tns max 0.000             tns max 0.000
    worst slack min 0.140     worst slack min 0.063

The top's global route of both builds ends with 115 gcell edges over the
adjusted capacity by 134 tracks, and the top's flow setup of +0.646 ns is
the figure of ``runs/release_2.0.rst``, section 3.

3 Sign-off of the rebuilt release 2.0
=====================================

The build of a4931c8 was signed off in part, for the figures that release
2.1 is compared with:

* ``signoff run signoff/fec_lane.toml``: ``SIGNOFF PASS fec_lane: 29 passed``
  (the lock is not compared in a worktree outside the project's folder);
* ``--only parasitics,slack`` of the top: setup +0.5517 ns, hold +0.0584 ns,
  as in the release;
* ``--only power,ir`` of the top: 58.909 mW, static drop on ``VDD``
  0.177 %, as in the release.

``make power-split`` splits that power by group (``runs/release_2.1.rst``).
