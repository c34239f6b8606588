.. =====================================================================
.. rebuild_2.1.rst   release 2.1 rebuilt from its tag
.. =====================================================================

==========================
Release 2.1 rebuild
==========================

Release 2.1 (commit c94d8f7, ``runs/release_2.1.rst``) was built again from
its tag in a fresh clone on 2026-12-24, while release 2.2 was made, to show
that the tag still gives its databases. The rebuild is compared with the
build folder of the release 2.1 run itself, which was kept. Both levels
came out equal, byte for byte, except for the date records in the two GDS
streams, whose geometry and cells are identical.

1 Run
=====

A clone of main, with ``build`` a link to a new empty folder, ran these
commands with an empty environment but for ``PATH``, ``PDK_ROOT`` and
``FLOW_HOME``, and an empty ``HOME``::

    git checkout c94d8f7feb7e40f0dc8b68c9d42d1cd40ba3dc0f
    make finish-lane views-lane finish-top

and then, to check the tag::

    git checkout main
    make release-tags
    git rev-parse v2.1
        c94d8f7feb7e40f0dc8b68c9d42d1cd40ba3dc0f

``make release-tags`` created the seven tags v1.0 to v2.1 and passed
(``7 release tags, 7 release records``). The build exited 0 between 03:52
and 03:56 UTC at the Makefile's thread counts (8 for the layout, 4 for
synthesis), as the release run did, and the working tree stayed clean
apart from the ``build`` link.

2 Comparison
============

The following table compares each file with that of the release 2.1 run
(MD5, first eight digits).

========================================== ========= ========= ===================
File                                       Release   Rebuild   Result
========================================== ========= ========= ===================
``fec_lane/synth.v``                       49472a11  49472a11  identical
``fec_lane/final.def``                     1a31c33a  1a31c33a  identical
``fec_lane/final.gds``                     245341d4  c559f09e  dates differ
``fec_lane/views/..._slow_1p08V_125C.lib`` 45d15ff9  45d15ff9  identical
``fec_lane/views/..._typ_1p20V_25C.lib``   8063869e  8063869e  identical
``fec_lane/views/..._fast_1p32V_m40C.lib`` 7f3c5463  7f3c5463  identical
``fec_lane/views/fec_lane.lef``            41fa8c7d  41fa8c7d  identical
``fec_lane/reports/final_summary.rpt``     84ad79e1  84ad79e1  identical
``stompbox_fec/synth.v``                   7b475a8b  7b475a8b  identical
``stompbox_fec/final.def``                 5597584e  5597584e  identical
``stompbox_fec/final.v``                   aa53d8c0  aa53d8c0  identical
``stompbox_fec/final.spef``                7c3d1bc0  7c3d1bc0  identical
``stompbox_fec/final.gds``                 fd23546a  9fefa491  dates differ
``stompbox_fec/reports/final_summary.rpt`` 89387bd3  89387bd3  identical
========================================== ========= ========= ===================

The two GDS streams were compared with KLayout's layout comparison, which
found the same cells and the same geometry on every layer in both. The
same comparison of the release 2.1 lane with the lane of release 2.2,
which holds spare cells, reports them different. The sign-off command was not run on the rebuild, because its netlists, DEFs,
SPEF and views are those that release 2.1 was signed off on.
