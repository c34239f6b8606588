.. =====================================================================
.. README.rst   table of layout runs and their records
.. =====================================================================

==========
Runs
==========

1 Run table
===========

Each row is a run that decided something. Slack is in ns at the slow
corner (``slow_1p08V_125C``) in mode ``func`` as the flow reports it,
unless the row says otherwise, hold at the fast corner once both corners
are loaded. Overflow is the global router's count of overflowing gcell
edges. Area is the standard-cell area in um2 without macros. A record of
each run is in the file named in the first column.

============================ ================ ====== ===== ====== ======== ===== =========
Run                          Stage reached    WNS    TNS   Hold   Overflow DRC   Area
============================ ================ ====== ===== ====== ======== ===== =========
``sizing.rst`` lane          synthesis        -      -     -      -        -     194,000
``sizing.rst`` top           synthesis        -1.70  -     -      -        -     -
``lane_placed.rst`` 53 %     detail placement +1.245 0.000 -0.689 -        -     -
``lane_placed.rst`` 700 um   global route     +1.818 0.000 +0.100 0        -     -
``top_placed.rst``           global route     +1.494 0.000 -0.560 1010     -     -
``lane_routed.rst`` flow     routed, ECO      +2.048 0.000 +0.121 0        0     -
``lane_routed.rst`` sign-off GDS              +2.060 0.000 +0.120 0        0     270,415
============================ ================ ====== ===== ====== ======== ===== =========
