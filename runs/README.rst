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
edges after repair where the run got that far, else in the router's last
round; for the metal changes of release 2.3 it is the report entries of
the global route comparison of ``make eco-route-demand``. Area is the
standard-cell area in um2 without macros. A record of
each run is in the file named in the first column, where its short name is
explained. Rows marked "sign-off" give sign-off's setup and hold where only
its timing and power groups were run.

============================== ================ ====== ======== ====== ======== ===== =========
Run                            Stage reached    WNS    TNS      Hold   Overflow DRC   Area
============================== ================ ====== ======== ====== ======== ===== =========
``sizing.rst`` lane            synthesis        -      -        -      -        -     194,000
``sizing.rst`` top             synthesis        -1.70  -        -      -        -     -
``lane_placed.rst`` 53 %       detail placement +1.245 0.000    -0.689 -        -     -
``lane_placed.rst`` 700 um     global route     +1.818 0.000    +0.100 0        -     -
``top_placed.rst``             global route     +1.494 0.000    -0.560 1010     -     -
``lane_routed.rst`` flow       routed, ECO      +2.048 0.000    +0.121 0        0     -
``lane_routed.rst`` sign-off   GDS              +2.060 0.000    +0.120 0        0     270,415
``top_congestion.rst`` strip   global route     +1.793 0.000    -0.393 6176     -     -
``top_congestion.rst`` order   global route     +1.880 0.000    -0.560 1830     -     -
``top_congestion.rst`` lane    global route     +1.663 0.000    -0.558 208      -     -
``top_routed.rst`` port row    global route     failed -        failed 1982     -     -
``top_routed.rst`` flow        GDS              +2.071 0.000    +0.049 7        0     358,515
``top_routed.rst`` partial     GDS              +1.931 0.000    +0.055 7        -     358,515
``top_routed.rst`` last RTL    GDS              +1.713 0.000    +0.048 1203     0     368,993
``top_routed.rst`` sign-off    GDS              +1.761 0.000    +0.054 1203     0     368,993
``lane_signoff.rst`` 729 um    GDS, sign-off    +2.006 0.000    +0.131 0        0     271,120
``top_signoff.rst`` flow       GDS              +1.843 0.000    +0.026 1318     0     368,570
``top_signoff.rst`` sign-off   GDS, sign-off    +1.948 0.000    +0.094 1318     0     368,570
``top_signoff.rst`` flat       GDS, both levels +1.895 0.000    +0.026 -        -     -
``release_2.0.rst`` lane       GDS, sign-off    +0.447 0.000    +0.129 12       0     270,694
``release_2.0.rst`` top        GDS, sign-off    +0.552 0.000    +0.058 115      0     379,843
``port_groups.rst`` flat       GDS, both levels +1.989 0.000    +0.105 -        -     -
``top_congestion.rst`` mid     global route     -      -        -      2395     -     -
``top_congestion.rst`` east    global route     +1.507 0.000    +0.064 235      -     -
``top_congestion.rst`` west    GDS              +1.440 0.000    +0.097 53       0     -
``top_congestion.rst`` long    GDS              +2.188 0.000    +0.064 47       0     -
``release_1.0.rst`` flow       GDS              +1.957 0.000    +0.019 85       0     -
``release_1.0.rst`` sign-off   GDS, sign-off    +1.723 0.000    +0.062 85       0     363,361
``release_1.0.rst`` flat       GDS, both levels +1.566 0.000    +0.048 -        -     -
``top_congestion.rst`` held    GDS              +1.454 0.000    +0.056 1259     0     -
``top_congestion.rst`` guide   GDS              +1.322 0.000    +0.058 87       0     -
``top_congestion.rst`` lanes   GDS              +1.364 0.000    +0.055 180      0     -
``release_1.0.1.rst`` flow     GDS              +1.691 0.000    +0.034 97       0     -
``release_1.0.1.rst`` top      GDS, sign-off    +1.493 0.000    +0.064 97       0     363,829
``release_1.0.1.rst`` flat     GDS, both levels +1.327 0.000    +0.055 -        -     -
``eco_decoder_stall.rst`` 1    ECO, flow        +0.618 0.000    +0.008 823      0     -
``release_1.1.rst`` signoff    ECO, sign-off    +0.416 0.000    +0.065 902      0     380,690
``release_1.1.rst`` flat       ECO, both levels +0.258 0.000    +0.040 -        -     -
``eco_decoder_stall.rst`` 2    ECO, flow        +1.056 0.000    +0.017 64       0     -
``release_1.1.1.rst`` top      ECO, sign-off    +1.431 0.000    +0.047 64       0     380,532
``release_1.1.1.rst`` flat     ECO, both levels +1.173 0.000    +0.015 -        -     -
``floorplan_1.2.rst`` first    global route     +2.072 0.000    -0.095 23       -     -
``floorplan_1.2.rst`` tree     global route     +1.974 0.000    -0.065 23       -     -
``floorplan_1.2.rst`` rows     global route     +2.203 0.000    +0.046 102      -     -
``floorplan_1.2.rst`` final    GDS, timing      +1.852 0.000    +0.070 102      0     -
``speed_study.rst`` 8.15 ns    GDS, both levels +0.002 0.000    +0.055 -        -     -
``speed_study.rst`` 8.0 ns     GDS, both levels -0.148 -0.148   +0.055 -        -     -
``speed_study.rst`` 7.0 ns     GDS, both levels -1.148 -365.022 +0.055 -        -     -
``release_1.2.rst`` lane       GDS, sign-off    +2.006 0.000    +0.131 0        0     271,120
``release_1.2.rst`` top        GDS, sign-off    +1.852 0.000    +0.070 99       0     380,010
``release_1.2.rst`` flat       GDS, both levels +1.702 0.000    +0.030 -        -     -
``release_2.0.rst`` 0.60       global route     +0.519 -        -      557      -     -
``release_2.0.rst`` held       global route     +0.280 -        -      553      -     -
``release_2.0.rst`` 0.85       global route     +0.407 -        -      572      -     -
``release_2.0.rst`` 0.56       global route     +0.296 -        -      310      -     -
``release_2.0.rst`` 0.55       global route     +0.278 -        -      124      -     -
``release_2.0.rst`` span 200   global route     +0.278 -        -      124      -     -
``release_2.0.rst`` main       GDS              +0.240 -        -      124      -     -
``release_2.0.rst`` lane 0     GDS              +0.368 -        -      135      -     -
``release_2.0.rst`` Metal3     global route     +0.508 -        -      130      -     -
``release_2.0.rst`` span 1mm   global route     +0.495 -        -      138      -     -
``release_2.0.rst`` ports      GDS              +0.326 -        -      95       -     -
``release_2.0.rst`` 4.00 ns    GDS              +0.280 -        -      125      -     -
``release_2.0.rst`` release    GDS              +0.646 0.000    +0.063 115      0     -
``release_2.0.rst`` flat       GDS, both levels +0.477 0.000    +0.058 -        -     -
``release_2.1.rst`` lanes up   power grid       failed -        -      -        -     -
``release_2.1.rst`` balanced   clock tree       +0.363 0.000    +0.040 -        -     -
``release_2.1.rst`` repeat     clock tree       +0.404 0.000    +0.047 -        -     -
``release_2.1.rst`` branch     clock tree       +0.696 0.000    +0.048 -        -     -
``release_2.1.rst`` estimate   global route     +0.532 0.000    +0.083 -        -     -
``release_2.1.rst`` routed     global route     +0.539 0.000    +0.083 -        -     -
``release_2.1.rst`` rounds     GDS              +0.609 0.000    +0.068 71       -     -
``release_2.1.rst`` window     GDS              +0.789 0.000    +0.068 71       -     -
``release_2.1.rst`` repeatGR   GDS              +0.788 0.000    +0.068 65       -     -
``release_2.1.rst`` after      GDS, sign-off    +0.550 0.000    +0.063 71       -     -
``release_2.1.rst`` buf_8      GDS              +0.694 0.000    +0.069 119      -     -
``release_2.1.rst`` slew       GDS              +0.684 0.000    +0.071 125      -     -
``release_2.1.rst`` resize     GDS              +0.538 0.000    +0.067 71       -     -
``release_2.1.rst`` attach     GDS              +0.291 0.000    +0.046 88       -     -
``release_2.1.rst`` margin 0   GDS, sign-off    +0.646 0.000    +0.060 118      -     -
``release_2.1.rst`` 0.05       GDS, sign-off    +0.707 0.000    +0.071 82       -     -
``release_2.1.rst`` leaves     GDS, sign-off    +0.505 0.000    +0.065 125      -     -
``release_2.1.rst`` kept       GDS, sign-off    +0.626 0.000    +0.061 97       -     -
``release_2.1.rst`` budgets    GDS, sign-off    +0.625 0.000    +0.061 97       -     -
``release_2.1.rst`` lane       GDS, sign-off    +0.447 0.000    +0.129 12       0     270,694
``release_2.1.rst`` top        GDS, sign-off    +0.625 0.000    +0.061 97       0     384,119
``release_2.1.rst`` flat       GDS, both levels +0.475 0.000    +0.029 -        -     -
``release_2.2.rst`` lane 1     GDS, sign-off    +0.509 0.000    +0.120 0        0     -
``release_2.2.rst`` leaves     GDS, sign-off    +0.502 0.000    +0.131 0        -     -
``release_2.2.rst`` spares     GDS              +1.020 0.000    +0.079 125      -     -
``release_2.2.rst`` revision   GDS              +0.820 0.000    +0.067 121      -     -
``release_2.2.rst`` lines      GDS              +0.915 0.000    +0.077 138      -     -
``release_2.2.rst`` synth      GDS              +0.885 0.000    +0.087 103      -     -
``release_2.2.rst`` g10 west   GDS              +1.029 0.000    +0.068 149      -     -
``release_2.2.rst`` ring 10    GDS              +0.772 0.000    +0.061 82       -     -
``release_2.2.rst`` ring 20    GDS              +0.762 0.000    +0.077 88       -     -
``release_2.2.rst`` 20 %       GDS              +0.803 0.000    +0.053 82       -     -
``release_2.2.rst`` lane       GDS, sign-off    +0.570 0.000    +0.127 0        0     273,084
``release_2.2.rst`` top        GDS, sign-off    +0.751 0.000    +0.051 82       0     385,743
``release_2.2.rst`` flat       GDS, both levels +0.569 0.000    +0.065 -        -     -
``release_2.2.rst`` bit 1      metal change     -      -        -      -        0     -
``release_2.3.rst`` g10        metal change     +0.751 0.000    +0.018 -        0     -
``release_2.3.rst`` 1 pair     metal change     +0.803 0.000    +0.053 -        0     -
``release_2.3.rst`` 2 pairs    metal change     +0.751 0.000    +0.051 -        0     -
``release_2.3.rst`` reset      metal change     +0.751 0.000    +0.051 81       0     -
``release_2.3.rst`` g00        metal change     +0.750 0.000    +0.051 97       0     385,743
``release_2.3.rst`` layers     metal change     +0.750 0.000    +0.051 102      0     385,743
``release_2.3.rst`` top        GDS, sign-off    +0.750 0.000    +0.051 102      0     385,743
``release_2.4.rst`` base       GDS, sign-off    +0.367 0.000    +0.059 132      -     -
``release_2.4.rst`` trim       GDS, sign-off    +0.425 0.000    +0.079 132      -     -
``release_2.4.rst`` small      GDS, sign-off    +0.429 0.000    +0.072 132      -     -
``release_2.4.rst`` tap 4      GDS, sign-off    +0.729 0.000    +0.079 119      -     -
``release_2.4.rst`` lane       GDS, sign-off    +0.570 0.000    +0.127 0        0     273,084
``release_2.4.rst`` top        GDS, sign-off    +0.729 0.000    +0.079 119      0     386,366
``release_2.4.rst`` flat       GDS, both levels +0.568 0.000    +0.078 -        -     -
``release_2.4.1.rst`` scan 5   GDS              -7.543 -15.911  +0.072 -        -     -
``release_2.4.1.rst`` scan 5b  GDS              +0.719 0.000    +0.068 -        -     -
``release_2.4.1.rst`` gated    GDS              +0.831 0.000    +0.060 381      0     -
``release_2.4.1.rst`` ungated  GDS              +0.770 0.000    +0.093 453      0     -
``release_2.4.1.rst`` gate     GDS              +0.759 0.000    +0.070 452      0     -
``release_2.4.1.rst`` kept     GDS              +0.458 0.000    +0.083 487      0     -
``release_2.4.1.rst`` size     GDS, sign-off    +0.387 0.000    +0.080 487      0     452,590
``release_2.4.1.rst`` final    GDS, sign-off    +0.502 0.000    +0.079 487      0     452,710
``release_2.4.2.rst`` decide   routed, ECO      -      -        -      409      -     -
``release_2.4.2.rst`` wires    GDS, sign-off    +0.680 0.000    +0.039 409      0     -
``release_2.4.2.rst`` hold     GDS, sign-off    +0.684 0.000    +0.097 409      0     456,110
``release_2.4.2.rst`` select   GDS, sign-off    +0.502 0.000    +0.097 338      0     453,220
``release_2.4.2.rst`` scaled   GDS, sign-off    +0.613 0.000    +0.078 338      0     454,250
``rebuild_2.2.rst`` v2.2       GDS, sign-off    +0.751 0.000    +0.051 82       0     385,743
``rebuild_2.3.rst`` v2.3       metal change     +0.750 0.000    +0.051 102      0     385,743
============================== ================ ====== ======== ====== ======== ===== =========

2 RTL freeze
============

The RTL was frozen at commit 12a967f, and releases 1.0 to 1.1.1 were built
from that RTL, with the stall counters of releases 1.1 and 1.1.1 as a
patch beside it. The freeze was reopened for the merge of that patch alone
(commit 42b6fe4, from the release 1.1 review items E1 to E9) and is closed
again at release 1.2, commit 1c4b06a. It was reopened once more for the
merge of release 2.3's patches (review item W4, commit a3f5cbc for
the RTL) and is closed again at release 2.4. It was reopened for the
repairs of release 2.4.1, each with its failing test or check in its commit
(commits d5289d9 and 40b5c02 for the empty grants, 8353174, 01032d8 and
f6a9228 for the core reset, c865fd6 for the records' clock), and is closed
again at release 2.4.1, commit b21f3b9. It was reopened for the repair of
release 2.4.2 (commit 3c895f8 for the acknowledge decision and the
revision byte, cffc6bd for the access path's reset selects, each with its
failing test or check in its commit or the next), and is closed again at
release 2.4.2, commit a9bbff4. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit message.
