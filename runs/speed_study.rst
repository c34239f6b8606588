.. =====================================================================
.. speed_study.rst   release 1.2 timed at clk_core 8.0 and 7.0 ns
.. =====================================================================

==========================
Speed study of release 1.2
==========================

Release 1.2 is signed off with ``clk_core`` at 10 ns. This study times its
routed databases, unchanged, with ``clk_core`` at 8.0 ns and 7.0 ns, so
that the target of a faster speed grade rests on measured timing. Nothing
in the RTL, constraints, layout or databases was changed.

1 Method
========

``make speed-study PERIOD=P RELEASE_BUILD=DIR`` times each level in every
mode at the slow and the fast corner, one corner a session, six sessions
at a time (``scripts/speed_study/timing.tcl``). The levels are those of
sign-off and of the flat timing script:

* the lane alone, from the lane's sign-off database;
* the top alone, from the top's sign-off database, with each lane as its
  timing view;
* the flat top, from both sign-off netlists, each level with its own
  sign-off extraction at the corner.

The sessions read the libraries, databases, SPEF and order of commands
that sign-off uses: the platform's cell Liberty, sign-off's copy of the
codeword bank Liberty, clocks propagated, on-chip variation, recovery,
removal and clock gating checks enabled, and the SPEF read again after
the SDC. Every endpoint's worst path is put in one class, setup and hold
apart. The classes are the demapper, decoder, register, scan and reset
ports, each pair of units (by the first part of the register's instance
name), the SRAM reads and writes, recovery and removal, clock gates,
the monitor, the maximum delays and the scan links. For the worst path of
each class the session reads the stages from its full report.
``scripts/speed_study/summary.tcl`` joins the four mode and corner
sessions of a level, counting an endpoint once if it fails in any of
them, and ``scripts/speed_study/power.tcl`` gives the power and drop of
section 6.

The SDC at period P is the committed SDC of the mode with one line
changed. In func mode, ``-period 10.0`` of ``create_clock -name
clk_core`` becomes P, and the session fails unless exactly one line
matches and the timer then holds P. Shift mode keeps 40 ns. Everything
else stays in ns. The following values of the committed constraints were
set against a 10 ns cycle:

* the lane's dispatcher bus input delay (3.00 ns) and credit output delay
  (6.00 ns), which are the top's share of the cycle;
* the lane's decoder port delays (4.80 ns) and the scan port delays in
  func mode (4.00 ns at both levels);
* the top's demapper (4.0 ns) and decoder (4.5 ns) budgets, which are the
  specification's and stay in ns;
* the maximum delays of 10 ns on the resets, the register bridge
  crossings and the monitor's ``done`` and ``count``, which bound
  asynchronous paths and do not depend on the period.

The lane is timed twice. The committed budgets keep the dispatcher bus
and credit delays at 3.00 and 6.00 ns, and the scaled budgets multiply
both by P/10. The flat top decides paths across the lane boundary. Every
figure below comes from ``make speed-study`` with the scripts of commit 15aa9e3 on
2026-12-23, run on the build folder of a clean clone of commit 1c4b06a
(tag ``v1.2``) after its release ``make signoff``, unless the text names
another run.

2 Calibration at 10 ns
======================

At ``PERIOD=10.0`` the lane and the top agree with the release 1.2
sign-off at every mode and corner. The following table gives the sign-off
figures beside the study's, in ns. The study prints four decimals, and no
difference reaches 0.1 ps.

====== ===== ====== ======== ======== ======== ========
Level  Mode  Corner Setup,   Setup,   Hold,    Hold,
                    sign-off study    sign-off study
====== ===== ====== ======== ======== ======== ========
lane   func  slow   +2.0058  +2.0058  +0.3372  +0.3372
lane   func  fast   +3.3824  +3.3824  +0.1309  +0.1309
lane   shift slow   +25.6729 +25.6729 +0.3372  +0.3372
lane   shift fast   +28.1279 +28.1279 +0.1308  +0.1308
top    func  slow   +1.8519  +1.8519  +0.3813  +0.3813
top    func  fast   +4.2571  +4.2571  +0.1254  +0.1254
top    shift slow   +8.5865  +8.5865  +0.2755  +0.2755
top    shift fast   +9.4815  +9.4815  +0.0705  +0.0705
====== ===== ====== ======== ======== ======== ========

The flat top differs from the release's flat timing figures (+1.702 and
+0.030 ns) by up to 150 ps. Two causes were measured by running the
committed flat timing script on the release clone once as committed and
once with the platform's cell Liberty in place of the kit's. The kit
holds a later revision of the cell library (0.1.4 against 0.1.3) than the
platform that sign-off reads, and it accounts for 6 to 149 ps of setup
and 27 to 51 ps of hold. The rest is the timer, because that script runs
in the router, whose delay calculation differs from OpenROAD's by up to
9 ps on setup and 24 ps on hold here. On the lane alone, in a session
run by hand on the same netlist and SPEF, the router gives +1.993 ns
against sign-off's +2.006 ns on the codeword bank read, because
it gives the macro output a slew of 0.120 ns where OpenROAD gives 0.091
ns, and the first buffer after it is 12 ps slower. The hold differences
of the flat top were not traced path by path. The study's flat top uses
sign-off's libraries and OpenROAD, so its figures in the following table
stand beside sign-off's.

====== ====== ========================= ========================= =================
Mode   Corner Flat timing, as committed Same, platform Liberty    Study
====== ====== ========================= ========================= =================
func   slow   +1.702 / +0.340           +1.851 / +0.367           +1.852 / +0.349
func   fast   +4.204 / +0.087           +4.279 / +0.120           +4.288 / +0.114
shift  slow   +8.572 / +0.172           +8.586 / +0.223           +8.587 / +0.199
shift  fast   +9.476 / +0.030           +9.482 / +0.063           +9.482 / +0.055
====== ====== ========================= ========================= =================

Each cell of the table gives setup and hold slack in ns.

3 Results by period
===================

The following table gives the worst slack and total negative slack of
each level in func mode at the slow corner, and the worst hold of any mode
and corner, in ns. The 8.15 ns run is the shortest period at which the
release passes as built.

====== ================= ================= ================== =====================
Period Lane setup, TNS   Top setup, TNS    Flat setup, TNS    Hold lane, top, flat
====== ================= ================= ================== =====================
10.0   +2.006, 0         +1.852, 0         +1.852, 0          +0.131, +0.070, +0.055
8.15   +0.156, 0         +0.002, 0         +0.002, 0          +0.131, +0.070, +0.055
8.0    +0.006, 0         -0.148, -0.148    -0.148, -0.148     +0.131, +0.070, +0.055
7.0    -0.994, -77.383   -1.148, -67.879   -1.148, -365.022   +0.131, +0.070, +0.055
====== ================= ================= ================== =====================

Hold does not depend on the period, and no hold check fails at any period
or level. Shift mode passes unchanged at every period. Every worst path
below fails or passes at the slow corner in func mode.

3.1 At 8.0 ns
-------------

One endpoint fails, at the top and in the flat top. The following table
gives it and the classes nearest to failing, with the number of failing
endpoints and of endpoints in the class.

===== ============================================ ======== ========
Level Class                                        Failing, Slack
                                                   of all
===== ============================================ ======== ========
top   aligner to control registers                 1 / 22   -0.148
top   demapper inputs to skid buffer               0 / 137  +0.190
top   correlator to correlator                     0 / 79   +0.395
top   control registers to aligner                 0 / 92   +0.401
top   aligner to aligner                           0 / 544  +0.606
top   aligner to correlator                        0 / 27   +0.669
flat  aligner to control registers                 1 / 22   -0.148
flat  lanes: codeword bank read                    0 / 512  +0.008
flat  demapper inputs to skid buffer               0 / 137  +0.275
lane  codeword bank read                           0 / 128  +0.006
lane  input FIFO to credit output (committed)      0 / 1    +0.923
lane  input FIFO to credit output (scaled)         0 / 1    +2.123
lane  decoder ready input to output stage          0 / 99   +1.000
lane  input FIFO to deinterleaver                  0 / 194  +1.106
===== ============================================ ======== ========

The worst hold is the removal check of the core reset synchronizer in
shift mode at the fast corner (+0.070 ns top, +0.055 ns flat), and in the
lane the input register to FIFO and the scan links (+0.131 ns).

3.2 At 7.0 ns
-------------

The top fails in 14 classes at 241 endpoints, the flat top in 13 classes
at 737 endpoints (512 of them codeword bank reads) and the lane in 3
classes at 131 endpoints (2 classes and 130 endpoints with scaled
budgets). The following table gives every failing class and the nearest
passing ones.

===== ============================================ ========= ========
Level Class                                        Failing,  Slack
                                                   of all
===== ============================================ ========= ========
top   aligner to control registers                 17 / 22   -1.148
top   demapper inputs to skid buffer               127 / 137 -0.810
top   correlator to correlator                     15 / 79   -0.605
top   control registers to aligner                 21 / 92   -0.599
top   aligner to aligner                           14 / 544  -0.394
top   aligner to correlator                        10 / 27   -0.331
top   lanes to scan ports                          4 / 20    -0.269
top   shifter to correlator                        1 / 161   -0.252
top   clock gating                                 1 / 17    -0.241
top   shifter to aligner                           18 / 595  -0.239
top   decoder ready inputs to lanes                4 / 4     -0.130
top   control registers to control registers       4 / 292   -0.086
top   shifter to dispatcher                        4 / 437   -0.079
top   skid buffer to aligner                       1 / 128   -0.062
top   scan ports to lanes                          0 / 20    +0.250
flat  lanes: codeword bank read                    512 / 512 -0.992
flat  demapper inputs to skid buffer               119 / 137 -0.725
flat  the other eleven failing top classes         as top    as top
flat  decoder ready inputs to lanes: output stage  0 / 396   +0.048
flat  lanes: input FIFO to lanes: deinterleaver    0 / 776   +0.106
flat  lanes: bank interface to scan ports          0 / 4     +0.125
flat  dispatcher to lanes: input register          0 / 412   +3.409
flat  lanes: input FIFO to dispatcher (credit)     0 / 4     +4.313
lane  codeword bank read                           128 / 128 -0.994
lane  input FIFO to credit output (committed)      1 / 1     -0.077
lane  input FIFO to credit output (scaled)         0 / 1     +1.723
lane  decoder ready input to output stage          2 / 99    -0.001
lane  input FIFO to deinterleaver                  0 / 194   +0.106
===== ============================================ ========= ========

The flat top counts its port budgets from the mean clock arrival over the
lanes' registers too (2.17 ns against 2.25 ns at the slow corner), so its
demapper figures differ from the top's, and the top alone is sign-off's
view of the ports. The two top classes through lane views (lanes to scan
ports, decoder ready inputs to lanes) pass in the flat top, and the
lane's credit and decoder ready failures are its budgets, since the flat
top meets both paths. The map bank read passes with +1.154 ns and the maximum delays
keep their slack (+5.469 ns monitor, +8.586 ns bridge, +9.020 ns resets),
which stays positive even if each bound were cut to the period.

4 Worst paths by stage
======================

The worst path of each class is the same path at 10, 8.0 and 7.0 ns. The
following table gives its stages: cells after the launch (of which
buffers and hold delay cells), their delay, the RC delay of the wires,
the launch delay (clock to output, or the SRAM access), the clock latency
at launch and at capture, the skew (capture less launch) and the distance
from startpoint to endpoint. The setup uncertainty is 0.300 ns on every
path. A long wire shows mostly in the delay of the cell that drives it,
so the wire column alone is small.

================================== ========= ===== ===== ====== ============ ===== ======
Class (worst path)                 Cells     Cell  Wire  Launch Latency,     Skew  Span
                                   (buffers, delay delay delay  launch and
                                   delays)   (ns)  (ns)  (ns)   capture (ns) (ns)  (um)
================================== ========= ===== ===== ====== ============ ===== ======
aligner to control registers       16 (5, 0) 6.51  0.149 0.64   2.27, 2.02   -0.25 1083
demapper inputs to skid buffer     11 (7, 1) 2.79  0.119 4.00 i 2.25, 2.00   -0.25 173
correlator to correlator           28 (7, 0) 6.27  0.224 0.35   2.27, 2.04   -0.24 1900
control registers to aligner       21 (4, 0) 5.86  0.225 0.78   2.25, 2.05   -0.20 2156
aligner to aligner                 21 (9, 0) 6.08  0.089 0.34   2.27, 2.00   -0.27 1146
aligner to correlator              30 (7, 0) 6.00  0.224 0.40   2.21, 2.02   -0.19 1430
shifter to correlator              18 (9, 0) 5.70  0.357 0.38   2.27, 2.00   -0.27 767
clock gating                       17 (15,0) 5.25  0.251 0.35   2.21, 1.52   -0.69 551
shifter to aligner                 26 (9, 0) 5.98  0.063 0.38   2.27, 1.99   -0.27 490
control registers, stall counter   31 (0, 0) 5.96  0.024 0.43   2.25, 2.04   -0.22 307
shifter to dispatcher              24 (18,0) 5.83  0.060 0.49   2.26, 2.06   -0.20 118
skid buffer to aligner             28 (9, 0) 5.86  0.080 0.41   2.21, 2.06   -0.15 970
lane codeword bank read            2 (2, 0)  0.52  0.017 7.72 s 0.42, 1.34   +0.92 564
lane input FIFO to credit output   4 (4, 0)  0.45  0.002 0.36   1.45, 1.48   +0.03 29
lane decoder ready input           9 (7, 0)  1.42  0.013 4.80 i 1.48, 1.33   -0.14 130
================================== ========= ===== ===== ====== ============ ===== ======

In the launch column, i marks an input delay and s an SRAM access (7.35
ns in the Liberty, 7.72 ns with the 5% derate). For ports the launch
latency is that of the register nearest the mean clock arrival, which the
port budgets count from. The distances come from the sign-off databases.
The slowest cells on the worst top path are a ``nand2_2`` of 1.01 ns and
an ``a22oi_1`` of 1.17 ns, both driving wires across the band.

5 Needs and limits
==================

The top's worst paths launch 0.15 to 0.27 ns later than they capture, so
every band class above loses that much to the clock tree. The netlist was
synthesized and repaired for 10 ns, and a build at a shorter period will
size and restructure these cones, which this study cannot show. The
following table gives, for each failing or nearly failing class, what it
would need.

===================================== ================================================
Class                                 Needs
===================================== ================================================
aligner to control registers          at 8.0 ns, 0.15 ns from sizing the two loaded
                                      drivers or from useful skew; at 7.0 ns, 1.15 ns,
                                      which needs a register stage on the bank
                                      select or the aligner beside the map banks
codeword bank read                    at 8.0 ns, about 0.1 ns more bank clock
                                      advance (0.92 ns now) for margin over its 6
                                      ps; at 7.0 ns about 1.9 ns of advance, or a
                                      faster macro (the kit's 512x64 reads in 6.42
                                      to 6.56 ns and would still need about 1.1 ns)
demapper inputs to skid buffer        a plain input register at the port, ahead of
                                      the skid buffer (RTL); it adds a cycle of
                                      latency, against the one spare cycle of the
                                      start budget, and one skid entry, because
                                      ready then reaches the data a cycle later
correlator to correlator              a copy of the zone flag for each group of its
                                      loads (RTL or synthesis), and placement of the
                                      correlator in one region
control registers to aligner,         placement of the aligner beside the map banks,
aligner to aligner,                   or a register stage on the map read data, which
aligner to correlator                 the aligner reads two grants ahead
shifter to aligner, correlator,       sizing and placement at the new period
dispatcher; skid buffer to aligner
control registers to control          a faster adder for the 32-bit stall counters
registers                             (synthesis) or a split counter (RTL)
clock gating                          a later clock at the stall counters' clock gate
                                      or a local copy of the core reset (clock tree)
lane credit output, decoder ready     new lane budgets (the flat top meets both)
===================================== ================================================

The present floorplan and outline cannot carry the following classes at
7.0 ns:

* The codeword bank read. The macro's access alone exceeds the period. A
  bank clock advance of about 1.9 ns would cover it on paper, since at
  7.0 ns the bank writes keep +4.36 ns and the read data +1.67 ns into the
  output stage (+4.67 ns at 10 ns, from a separate session on the lane's
  sign-off database). The Liberty gives no minimum cycle time, so whether
  the macro runs at a cycle shorter than its access is not known. A 512x64
  macro means four banks a lane and a new SRAM column.
* The paths of the map read and bank select. The map banks stand at the
  west end of the band (x = 3 to 857 um), while the aligner's registers
  spread from x = 302 to 2,873 um and the correlator's from 273 to 2,674
  um, along a band 2.98 mm long and 257 um high. Their worst paths span
  1.1 to 2.2 mm and fail by 0.33 to 1.15 ns.

The lanes' position is no limit. Every path across the lane boundary meets
7.0 ns in the flat top, the nearest being the decoder ready input at
+0.048 ns. At 8.0 ns the floorplan carries every class, and the release
as built passes at 8.15 ns.

6 Power and static drop
=======================

The estimate starts from the release 1.2 sign-off power on the workload's
activity at the typical corner and from its static drop. Each sign-off
instance table was split into internal, switching and leakage power. The
dynamic power of ``clk_core`` logic, SRAMs included, was scaled by 10/P,
for the same activity per cycle. Leakage was kept, and so were the
``clk_reg`` registers and tree (0.38 mW, since ``clk_reg`` stays at 20 ns)
and the monitor's 0.48 mW on ``VDD_MON``. The drop of each rail was
scaled with the rail's current, which assumes that the grid and the
spatial spread of the current are unchanged. ``VDD`` carries the core,
the SRAMs and the lanes, ``VSS`` these and the monitor. The following
table gives the result.

================================= ============ ============ ============
Figure                            10 ns        8.0 ns       7.0 ns
================================= ============ ============ ============
Lane power (mW)                   6.83         8.54         9.76
Top power with four lanes (mW)    47.40        59.03        67.34
Top ``VDD`` drop (%)              0.144        0.179        0.205
Top ``VSS`` drop (%)              0.068        0.084        0.096
Lane ``VSS`` drop (%)             0.052        0.066        0.075
Lane ``VDD`` drop (%)             0.045        0.057        0.065
``VDD_MON`` drop (%)              0.014        0.014        0.014
================================= ============ ============ ============

At 10 ns the lane splits into 5.609 mW internal, 1.216 mW switching and
0.005 mW leakage, and the top's own ``clk_core`` logic into 14.374, 4.842
and 0.005 mW.
Lane and top drops add to at most 0.28 % at 7.0 ns, against the
specification's 1.0 % in the lane, 2.0 % at the top and 3 % per rail. The
same activity per cycle means 2.0 Gb/s of coded input at 8.0 ns. If the
demapper still delivers 1.6 Gb/s, the data switching falls and the
figures above are an upper bound. These figures are estimates.

7 Not run
=========

Nothing was rebuilt: no synthesis, placement, clock tree or repair at 8.0
or 7.0 ns, so the needs of section 5 are not tried. The typical corner,
slew, capacitance and fanout checks, pulse width checks and the monitor's
gate pulse width were not timed at the new periods. Power and drop were
scaled, not analysed again with an activity file at the new period. The
macro's minimum cycle time is not in its Liberty and was not checked.
