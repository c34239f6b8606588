.. =====================================================================
.. top_congestion.rst   routing demand of the band over the map banks
.. =====================================================================

==========================
Band congestion
==========================

The first global route of the placed top overflowed on 1010 gcell edges,
743 of them on Metal3 and 256 on Metal5, over the east map bank near the die
middle. The banks close Metal1 and Metal3 over their whole area, so every
horizontal route across them takes Metal5 over the banks or Metal3 and
Metal5 in the strip above them. A count of the router's guides across
vertical cuts showed the strip full while Metal5 over the banks carried 4
to 8 routes in each 7.2 um row, about half of what it can take. The guides
that reach the strip from the middle of the die are the lane buses of lanes
0 and 1 and the shifter's outputs::

    net:u_dispatcher.lane_data         2865
    net:dm_llr[#]                      1293
    net:u_shifter.out_main_descriptor   915

A census of the placed registers by unit gave the cause. The skid buffer
sat at x = 2100 um, the correlator at 2580 um and the shifter at 2500 um,
although the demapper pins are on the west edge, so the demapper data
crossed the banks eastward and the buses of lanes 0 and 1 crossed them
back.

2 Attempts
==========

A density limit of 30% over the strip above the banks pushed its cells to
the strip's two ends and raised the overflow to 6176 edges. Regions that
held each unit's registers in data order kept every other cell out of their
boxes, and the aligner with its logic (about 136,000 um2) could not fit west
of the die middle. Both were dropped.

The run that stands takes out the synthesis buffers before global
placement, places for routability with an aim of 90% of capacity, and
leaves the units to the placer. With the lane at 724.80 um and the channel
grid, the skid buffer (x = 70 to 125 um), the correlator (250 um) and the
shifter (400 um) came to the west end in data order, and the demand over
the banks fell to 208 edges. The clock tree, hold repair and the decoder
port row then brought new overflow, which section 3 of the routed top's
record describes. Metal3 was finally given 70% of its capacity for global
routing, in place of 50% and 60%, because the strip is where Metal3 binds
and detailed routing of the whole top takes seconds, so the reserve for
router speed is not needed.

The following table gives each run's figures. Overflow is the count of
gcell edges over the adjusted capacity after the last global route of the
run. Slack is from the placed top at the slow corner with ideal clocks, or
from the routed top on extracted wires where the run reached it.

=================================== ======== ======== =========
Run                                 Overflow WNS (ns) Hold (ns)
=================================== ======== ======== =========
First route (699.84 um lane)        1010     +1.494   -0.560
Strip held to 30% density           6176     +1.793   -0.393
Buffers out, routability placement  1830     +1.880   -0.560
Unit regions, registers only        3732     +1.030   -0.560
Unit regions with logic             14618    +1.655   +0.202
Lane at 724.80 um, channel grid     208      +1.663   -0.558
Global route after the tree         1982     failed   failed
Decoder buffers held, Metal3 60%    85       +2.625   +0.051
Outline at 724.92 um lanes          218      +2.192   +0.048
Metal3 70%                          7        +2.071   +0.049
Last RTL, Metal3 70%                1203     +1.713   +0.048
Last RTL, placement aimed at 80%    1212     +0.662   +0.012
=================================== ======== ======== =========

The last run's global route ended with 7 edges one track over the adjusted
capacity and none short of physical tracks::

    Layer     Resource  Demand  Usage (%)  Max H / Max V / Total Congestion
    Metal3      167542   70196     41.90%     1 /  0 /  8
    Metal5      227077  102857     45.30%     1 /  0 /  2
    Total       645249  227236     35.22%     2 /  1 / 11

Detailed routing of that run ended with no violation. The RTL then grew
the top's cells by 2.3% (the aligner's two-entry grant ring), and the same
flow left 1203 edges over the adjusted capacity by 1541 tracks, again in
the strip over the banks and again with no edge short of physical tracks.
Detailed routing stayed clean, and that layout is the one signed off.
Placement aimed at 80% of capacity made it slightly worse and cost 1 ns of
slack at global route, so the aim stays at 90%. The strip remains the
limit of this floorplan: Metal5 over the banks is still half used, and
keeping the lane buses on it would need a layer range for each net, which
the flow does not set. The plan's order of
the aligner above the banks and the shifter at the die middle was not
reached: the aligner stands east of the middle and the shifter at the west
end, and the dispatcher's lane registers spread from x = 290 to 1580 um.

3 Banks at the band's west end
==============================

The map banks stood in the middle of the band's south half, under the
point where the shifter's outputs, the aligner's last stage and the lane
buses of lanes 0 and 1 meet, and Metal3 had been given 70% of its capacity
to bring the overflow down to about 1,300 edges. With Metal3 back at the
0.50 adjustment that the lane uses, the same floorplan overflows on 2,395
edges (the run below at commit 76d3e26 with only that setting changed).

Three placements of the banks were judged at the global route after the
clock tree and repair, all with Metal2 at 0.65, Metal3 at 0.50 and the
upper layers at 0.15:

* middle of the south half (the signed-off layout's floorplan);
* the band's east end, 250 um west of the monitor keep-out, with the
  register pins between them and the monitor;
* the band's southwest corner under the demapper pins, with the register
  pins just east of the banks.

The west end is the only one that leaves the band east of the banks free
over its whole height, and only lane 0's bus passes over the strip above
them. At the east end lane 3's bus and the aligner's outputs crossed that
strip instead. Moving the register pins of the west floorplan back east of
the clock pins raised the overflow again, because the bridge's write bus
then crossed the band to reach the banks.

The west floorplan's remaining overflow lay in the east mouth of the bank
strip (the banks' capture registers, the aligner's ``stage5_data`` and the
bridge's write data) and round the dispatcher near x = 1,400 um, one track
over on nearly every edge. Every net that spans more than 300 um, the lane
buses among them (1,316 nets), is now held to Metal4 to TopMetal1, so that
it crosses the band on Metal5, which was 43% used. Letting the placer see
the router's layer adjustments gave no gain (62 edges against 53) and was
dropped.

=============================================== ======== ========== ======== =======
Run                                             Overflow Max tracks WNS (ns) Hold
=============================================== ======== ========== ======== =======
Banks in the middle, Metal3 0.50 (76d3e26)      2395     -          -        -
Banks at the east end                           235      5          +1.507   +0.064
Banks in the southwest corner (d461e67)         53       3          +1.440   +0.097
Same, register pins east of the clock pins      272      5          +2.144   +0.055
Same, placer given the layer adjustments        62       4          +1.461   +0.030
Same, long nets on Metal4 and above (999ef8e)   47       2          +2.188   +0.064
=============================================== ======== ========== ======== =======

Overflow is the count of gcell edges over the adjusted capacity in the
router's last report of the run, after repair. Slack is from the flow's
global route stage for the rows without a commit and from the routed top
for the rows with one. Detailed routing of the southwest floorplan ended with 0
violations each time it was run.

The router ends its rounds once every overflowing edge still has free
physical tracks, and with the full 50 rounds asked for it stopped at the
sixth, while each round had halved the overflow. The last report of the
run at 999ef8e reads::

    [INFO GRT-9038] Overflow: 69 tracks on 58 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 58 gcell edges exceed the adjusted capacity by 69 tracks; all have free tracks.
    [INFO GRT-9010] 47 gcell edges exceed the adjusted capacity by 58 tracks; all have free tracks.

Zero overflow at the adjusted capacity was therefore not reached. The
figure and its cause are listed in ``signoff/pending`` and the README. The
picture ``doc/images/stompbox_fec_congestion.png`` marks the remaining
edges over the placed band.

The order of the band's units is kept only in part. The skid buffer
(x = 130 to 310 um) and the correlator (about 400 to 800 um) stand at the
west end above the banks, and the banks' capture registers along their pin
edge. The aligner, the largest unit, spreads over the band east of the
banks, the dispatcher stands near the die middle (1,300 to 1,900 um) and
the shifter east of it near 2,100 um, so the shifter's outputs run back
west to the dispatcher. Fences for single units had failed on the earlier
floorplan (section 2) and were not tried again.

4 Shifter and lane register guides
==================================

The release layout keeps the data order of the band only in part. The
following census gives the x position in um of the placed registers of each
unit (10th percentile, median and 90th percentile) from the placed database
of the release flow, rebuilt unchanged, together with the span of each
lane's ``in_*`` pins.

=================================== ======= ======= ======= =================
Registers                           10%     Median  90%     Lane ``in_*`` pins
=================================== ======= ======= ======= =================
Skid buffer (``u_input``)           126     213     309
Correlator                          394     776     2225
Control registers                   333     950     1162
Register bridge                     989     1121    1220
Aligner, all                        1458    2226    2686
Aligner, ``stage5_data``            396     1737    2030
Aligner, ``main_*`` and ``late_*``  1698    2246    2360
Shifter                             1914    2127    2269
Dispatcher, lane 0 registers        1253    1531    1708    27 to 364
Dispatcher, lane 1 registers        1247    1506    1760    777 to 1114
Dispatcher, lane 2 registers        1562    1707    1829    1526 to 1863
Dispatcher, lane 3 registers        1884    2423    2517    2275 to 2612
=================================== ======= ======= ======= =================

The aligner's last stage is split. Half of ``stage5_data`` stands above the
banks at x = 360 to 750 um next to the correlator's data stages, and the
other half with the cut registers (``main_*``, ``late_*``) east of the
dispatcher. The groups of lanes 2 and 3 already stand under their lanes,
and those of lanes 0 and 1 stand with lane 2's.

The placer keeps the members of a region inside its box and pushes other
cells out of it whatever the region's type. A trial of global placement
alone gave the same shifter positions with a suggested region as with a
fence, and 184 other cells in the box against 1,186 without a region. A
soft guide was therefore made by placement passes. After the first pass,
the shifter's registers were put in a region between the median x of the
aligner's last stage (``stage5_data``, ``main_*``, ``late_*``) and that of
the dispatcher's registers, over the band's height, which came to x = 1,667
to 1,967 um. The region was either kept to the end of global placement or
removed after one incremental pass. A third run added a region for each
dispatcher lane group over the span of its lane's ``in_*`` pins, removed at
the same point.

The following table gives the figures of each run. Overflow, tracks and
the largest excess on one edge are from the router's last report after
repair, with the layer adjustments of 0.65, 0.50 and 0.15. Slack is from
the flow's routed top (``final_summary.rpt``), and detailed routing ended
with 0 violations in every run.

===================================== ======== ====== ========== ======== =======
Run                                   Overflow Tracks Max tracks WNS (ns) Hold
===================================== ======== ====== ========== ======== =======
Release flow, rebuilt                 85       98     3          +1.957   +0.019
Shifter region to the end             1259     2196   7          +1.454   +0.056
Shifter region for one pass           87       99     3          +1.322   +0.058
Same, with lane register regions      180      200    3          +1.364   +0.055
===================================== ======== ====== ========== ======== =======

Held to the end, the region packed the shifter's rotation logic into a
column 300 um wide over the band's whole height, and every east-west route
had to pass it. The congestion picture showed a solid block of markers over
the box's east part and just beyond it (x = 1,800 to 2,100 um)::

    [INFO GRT-9010] 1259 gcell edges exceed the adjusted capacity by 2196 tracks; all have free tracks.

Removed after one pass, the region let the shifter settle at x = 1,890 to
2,141 um (median 1,978 um, 150 um west of the release). The overflow
stayed the same in count, and only its columns moved. In the release
picture the markers stand in columns over the band's height. Of the 76
edges that the report behind the picture lists, 12 lie at x = 825 um (the
east mouth of the strip above the banks), 9 at 1,075 to 1,100 um, 30 at
1,400 to 1,425 um and 10 in the monitor's pin corridors. With
the guide the column at 1,100 um went, the one at 1,400 um moved to 1,325
um, the one at the mouth grew to 26 edges, and 3 edges appeared at 2,050
um. Setup slack fell by 0.6 ns, on the path from ``u_aligner.queue_front``
to the correlator's stage 3 registers.

The columns show a cut limit. At those x positions the nets that cross the
band outnumber its horizontal tracks over the whole height. A count of the
router's guides across vertical cuts of the band gave the nets that cross
there. Only nets that keep a unit's name are
counted by unit. The rest are nets of repair buffers and unnamed logic.

========================= ===== ===== ====== ====== ======= ======= ========
Run                       Cut   All   Lane 0 Lane 1 Shifter Aligner Unnamed
                                                                    logic
========================= ===== ===== ====== ====== ======= ======= ========
Release flow, rebuilt     1100  673   61     94     0       17      149
Release flow, rebuilt     1400  816   60     62     32      15      395
Release flow, rebuilt     1900  590   0      0      159     39      127
Shifter region, one pass  1100  663   79     94     0       9       129
Shifter region, one pass  1400  783   53     53     55      40      306
With lane regions         1100  710   0      17     71      14      246
With lane regions         1400  607   0      0      136     8       146
========================= ===== ===== ====== ====== ======= ======= ========

The unnamed nets over the release's overflowing edges between 1,150 and
1,700 um are mostly local, 154 of 192 spanning less than 120 um. Where
their gates read a named register, it is the aligner's window selection
(``queue_grant``, ``next0_window``) in 25 cases and the dispatcher's word
selection from the shifter's outputs in 22. With the buses of lanes 0 and
1 they make the column at 1,400 um. The columns at
825 and 1,100 um are made by the data stages, the register bridge's write
data, the bank capture registers and the same two buses. The shifter's
position moves only its own nets across the cuts, and none of the others
follow it.

The groups of lanes 0 and 1 stand with lane 2's because every lane group
selects its word from both shifter outputs. A group moved to its lane
draws the shifter's 211 output nets (two words, two descriptors, scales,
flags and requests) along the band in place of its own 103-net lane bus.
The run with lane regions put lane 0's group at x = 254 to 755 um, in the
strip above the banks, and lane 1's at 807 to 1,077 um. The lane buses
left the cuts at 1,100 and 1,400 um and the shifter's nets took their
place. The overflow doubled to 180 edges, most of it at the strip's mouth
(60 edges at x = 775 to 825 um against 12), where lane 0's group, its word
selection and the shifter's nets to it now meet the strip's half height.

None of the three runs was kept, and the flow places the shifter and the
dispatcher without guides as before. Zero overflow at Metal3 0.50 was not
reached. The release figure of 85 edges stands, with the cause given in
section 3 and here. A gain would need fewer nets across the three columns,
which rests on the units whose nets make them rather than on the shifter.

5 Release 1.0.1
===============

Release 1.0.1 changes no layout script or RTL, but the monitor's Liberty
views now draw the specified 0.4 mA, and the top is rebuilt from them.
The timing repair after placement then inserted 2,800 buffers where the
release 1.0 build had inserted 2,799, and the layouts part from there. The
last global route report of the release 1.0.1 build reads::

    Metal3          124455         67164           53.97%             3 /  0 / 82
    Metal5          231433        101997           44.07%             1 /  0 / 20
    TopMetal1          15429           916            5.94%             0 /  1 /  6
    Total           615266        227821           37.03%             4 /  1 / 108

That is 97 gcell edges over the adjusted capacity by 108 tracks, none
short of physical tracks, against 85 edges in release 1.0, and detailed
routing again ends with 0 violations. The pending row carries the new
figure.
