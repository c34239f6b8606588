.. =====================================================================
.. rebuild_1.2.rst   release 1.2 rebuilt from its tag
.. =====================================================================

==========================
Release 1.2 rebuild
==========================

Release 1.2 (commit 1c4b06a, ``runs/release_1.2.rst``) was built again
from its tag in a fresh clone, on 2026-12-23, to show that the tag still
gives the released databases. Both levels came out equal to the release
run's, byte for byte, except for the date records in the two GDS streams.

1 Run
=====

A clone of main at commit 170b70d, with no tags, ran these commands. The
Makefile and scripts are those of commit 1c4b06a, and ``build`` was a link to
a new empty folder::

    make release-tags
    git checkout v1.2
    git rev-parse HEAD
        1c4b06a3b538ae3d153464f0588c866c43ac7367
    make LAYOUT_THREADS=4 SYNTH_THREADS=4 finish-lane views-lane
    make LAYOUT_THREADS=4 SYNTH_THREADS=4 finish-top

``make release-tags`` created the five tags v1.0 to v1.2 and passed, as in
``runs/release_tags.rst``. Both builds exited 0, and the clone's working
tree stayed clean apart from the ``build`` link. The following table gives
the wall times.

=================================== ===================== ========
Command                             Time (UTC)            Wall
=================================== ===================== ========
``make finish-lane views-lane``     17:11:42 to 17:12:23  40.7 s
``make finish-top``                 17:14:01 to 17:15:06  64.6 s
=================================== ===================== ========

The release run built its layout at 8 threads, the Makefile's default,
and this one at 4. Synthesis ran at 4 threads in both.

2 Comparison
============

The following table compares each file with the one of the release 1.2
run (MD5, first eight digits).

========================================== ========= ========= ===================
File                                       Release   Rebuild   Result
========================================== ========= ========= ===================
``fec_lane/synth.v``                       fe936cad  fe936cad  identical
``fec_lane/final.def``                     68dd7d03  68dd7d03  identical
``fec_lane/final.gds``                     1db838a4  fde313a3  dates differ
``fec_lane/views/..._slow_1p08V_125C.lib`` bee04b5d  bee04b5d  identical
``fec_lane/views/..._typ_1p20V_25C.lib``   e8a20cc1  e8a20cc1  identical
``fec_lane/views/..._fast_1p32V_m40C.lib`` db829328  db829328  identical
``fec_lane/views/fec_lane.lef``            2adfe470  2adfe470  identical
``fec_lane/reports/final_summary.rpt``     945d6d94  945d6d94  identical
``stompbox_fec/synth.v``                   ad625eaa  ad625eaa  identical
``stompbox_fec/final.def``                 c3bb82ca  c3bb82ca  identical
``stompbox_fec/final.gds``                 d43b0c4e  57b3f2f0  dates differ
``stompbox_fec/reports/final_summary.rpt`` 75470197  75470197  identical
========================================== ========= ========= ===================

The two summaries read as follows (lane, then top)::

    worst slack max 1.986     worst slack max 2.164
    tns max 0.000             tns max 0.000
    worst slack min 0.120     worst slack min 0.058

Each GDS has the same length as the release's. The bytes that differ are
the modification and access times of the library header and of every
structure (212 records in the lane, 422 in the top, six bytes each,
hour, minute and second). With those records set to zero, both streams of
each level have the same MD5. The comparison was seen to fail on a copy of
the lane's stream with one bit flipped in its geometry.

The final netlist, SPEF and database of each level are identical as well.
Every other report of both levels is identical except ``synth_results.rpt``,
whose CPU time line differs (top 6.96 s against 5.39 s, lane 2.81 s
against 1.91 s).

3 Not run
=========

Only the layout stages were run. Neither level was signed off, and
``make signoff``, the project's own checks, the pictures and the hand-off
views were not run on this build. Its figures rest on the release run's
sign-off, which holds because the databases are the same.
