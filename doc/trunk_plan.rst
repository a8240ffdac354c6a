Conon-FEX clock trunk plan
==========================

pclk enters ``conon_fex`` at the middle of the north edge. One
``clkbuf_16`` next to the port drives a single double-width met4 wire down
the centre column to the middle of the die, where seven
``sky130_fd_sc_hd__sdlclkp_4`` gates stand in one column. Six of them
gate the regions of the pclk plan (window read and gain select, the three
fit engines, the packer and the configuration registers). The seventh is
tied on and feeds the ungated branch, so every branch passes through the
same cell. The tree builder grows a conventional subtree below each gate,
and the flow adds delay cells between a gate and its subtree to pad the
early branches. sclk and lclk enter beside pclk and get conventional
trees.

This note gives the top-level team the measured figures of that
structure. The plan itself is in the Conon-FEX specification, section
Clocks and regional gating.

The tables below come from a development layout routed from commit
a574ae7 together with flow changes that were not yet committed at the
time: delay cells placed below the gates rather than above them,
placement density 0.40, a routing reserve of 0.10 on met3 and met4, and
the tree builder's own balancing turned off. The layout will change once
more before release, and every table is then made again as described in
the last section.

Coordinates are in um from the die origin. The core starts at
(20.24, 21.76). Times are late rising arrivals at the slow corner
(ss, 1.60 V, 100 C) with the constraints' derates, measured from the clock
port.

pclk trunk
----------

The pclk pin is on met2 at (1,958.45, 1,958.15), on the centre line of
the die. Both trunk nets carry the non-default rule ``clock_trunk``,
which doubles width and spacing on met3 and met4 (0.60 um wide, 0.60 um
apart).

=======================  ========================  =========  ====================  ===========  =====  ==========================================
Net                      Driver                    Cell       Location              Rule         Loads  Routed length (um)
=======================  ========================  =========  ====================  ===========  =====  ==========================================
``pclk``                 port ``pclk``                                              clock_trunk  1      met1 1.38, met2 22.27
``pclk_trunk_015107``    ``pclk_trunk_015106``     clkbuf_16  1,956.84, 1,933.92    clock_trunk  7      met2 28.05, met3 4.83, met4 948.60
=======================  ========================  =========  ====================  ===========  =====  ==========================================

The trunk buffer's output switches at 0.514 ns, and the clock reaches the
gates at 0.527 ns. The seven gates are the only loads of the second net,
so every gate is at level 2 from the port, the gate included.

Branch point
------------

The second trunk net runs from y = 1,935.27 down to y = 972.41 within
x = 1,963.67 to 1,968.87. The gates' clock pins lie within
x = 1,962.93 to 1,969.81 and y = 972.43 to 989.09, which is the middle of
the die (1,958.4, 979.2). The gates alternate between two columns, one
per row.

=========  ==================  ===  ==================================================  =========  ========  ======  ========================================
Region     Gate location       Ori  Enable source                                       Cell       Distance  Enable  Cells in series below the gate
                                                                                                             clock
=========  ==================  ===  ==================================================  =========  ========  ======  ========================================
config     1,958.22, 973.76    R0   ``u_clock_control.config_enable$_DFF_PP1_``         sdfstp_1   19.32     free    clkbuf_2, clkdlybuf4s25_2, inv_6, inv_16
engine_0   1,963.74, 976.48    MX   ``u_clock_control.engine_enable\[0\]$_DFF_PP1_``    sdfstp_1   8.28      free    clkdlybuf4s18_2, buf_12, inv_12
engine_1   1,958.22, 979.20    R0   ``u_clock_control.engine_enable\[1\]$_DFF_PP1_``    sdfstp_1   19.32     free    clkdlybuf4s50_2, inv_4, inv_16
engine_2   1,963.74, 971.04    MX   ``u_clock_control.engine_enable\[2\]$_DFF_PP1_``    sdfstp_1   8.28      free    clkbuf_2, clkdlybuf4s25_2, inv_8, inv_16
free       1,963.74, 981.92    MX   ``u_clock_control.u_gate_free.u_cell_23``           conb_1     2.30      none    inv_12, buf_16
packer     1,958.22, 984.64    R0   ``u_clock_control.packer_enable$_DFF_PP1_``         sdfstp_1   19.32     free    clkdlybuf4s25_2, buf_12, inv_16, inv_16
window     1,963.74, 987.36    MX   ``u_clock_control.window_enable$_DFF_PP1_``         sdfstp_1   8.28      free    inv_16, buf_16
=========  ==================  ===  ==================================================  =========  ========  ======  ========================================

The distance is the Manhattan distance in um from the gate to its enable
source. Every enable register is clocked from the ungated branch, and the
``free`` gate's enable is the high output of a tie cell. The
``clkdlybuf4s*`` cells and the ``clkbuf_2`` ahead of them were added by
the flow's branch balancing, and the cells after them start each
subtree. The enable registers are sinks of the ungated branch, which the
clock reaches at 2.691 to 2.864 ns, and the gates are reached at
0.527 ns, so an enable's setup path loses about 2.2 to 2.3 ns of the
11.764 ns period.

Regions
-------

The first table gives the clock report's figures for each branch, SRAM
clock pins included. Depth counts the cells below the gate.

=========  =====  =====  =====  =====  ========  ========  =========  ======
Region     Level  Depth  Flops  SRAMs  Min (ns)  Max (ns)  Skew (ns)  Result
=========  =====  =====  =====  =====  ========  ========  =========  ======
config     2      6      929    0      3.026     3.064     0.038      met
engine_0   2      7      920    0      2.926     2.988     0.062      met
engine_1   2      6      920    0      3.021     3.051     0.029      met
engine_2   2      7      835    0      2.911     2.983     0.072      met
free       2      7      279    4      2.691     2.864     0.173      met
packer     2      7      1419   0      2.968     3.017     0.050      met
window     2      7      1591   10     2.810     3.020     0.210      met
=========  =====  =====  =====  =====  ========  ========  =========  ======

6,614 of the 6,893 pclk flops (96.0%) are behind a gate other than
``free``, against the target of 85%.

The second table tells where each region's sinks lie. The centre is the
mean of the clock pin positions, each span holds the middle 90% of the
sinks, and the last column is the Manhattan distance from the pclk port
to the farthest sink.

=========  ====================  ====================  ====================  ==============
Region     Centre                x span                y span                Farthest (um)
=========  ====================  ====================  ====================  ==============
config     1,888.12, 1,377.85    1,655.39 to 2,129.66  1,203.54 to 1,587.18  975.35
engine_0   2,240.00, 1,315.12    2,047.19 to 2,476.45  528.98 to 1,793.90    1,793.73
engine_1   2,060.34, 845.31      1,881.21 to 2,208.27  510.06 to 1,181.78    1,700.65
engine_2   1,919.37, 1,650.70    1,606.05 to 2,257.87  1,190.06 to 1,902.70  1,109.73
free       1,932.82, 1,199.10    1,422.59 to 2,792.05  844.50 to 1,619.82    3,226.03
packer     2,719.01, 1,672.77    2,408.37 to 3,070.31  1,508.18 to 1,883.54  1,563.45
window     1,718.70, 805.40      1,585.43 to 1,898.69  425.62 to 1,524.50    2,624.34
=========  ====================  ====================  ====================  ==============

SRAM clock pins
---------------

Port 0 of a pipeline SRAM is written on sclk. The pipeline read clocks
(port 1) and the derandomizer write clocks (port 0) hang on the
``window`` gate, and the derandomizer read clocks (port 1) on the ungated
branch.

==================  ===================  ===  ====================  ======  ====================  ======
SRAM                Origin               Ori  ``clk0`` pin          Branch  ``clk1`` pin          Branch
==================  ===================  ===  ====================  ======  ====================  ======
``u_pipe_ram_0``    140.30, 81.60        R0   140.83, 123.27        sclk    794.65, 497.61        window
``u_pipe_ram_1``    883.66, 81.60        R0   884.19, 123.27        sclk    1,538.01, 497.61      window
``u_pipe_ram_2``    140.30, 584.80       MX   140.83, 959.67        sclk    794.65, 585.33        window
``u_pipe_ram_3``    883.66, 584.80       MX   884.19, 959.67        sclk    1,538.01, 585.33      window
``u_pipe_ram_4``    140.30, 1,109.76     R0   140.83, 1,151.43      sclk    794.65, 1,525.77      window
``u_pipe_ram_5``    883.66, 1,109.76     R0   884.19, 1,151.43      sclk    1,538.01, 1,525.77    window
``u_derand_ram_0``  2,310.58, 481.44     MX   2,311.11, 856.31      window  2,964.93, 481.97      free
``u_derand_ram_1``  3,053.94, 481.44     MX   3,054.47, 856.31      window  3,708.29, 481.97      free
``u_derand_ram_2``  2,310.58, 1,020.00   R0   2,311.11, 1,061.67    window  2,964.93, 1,436.01    free
``u_derand_ram_3``  3,053.94, 1,020.00   R0   3,054.47, 1,061.67    window  3,708.29, 1,436.01    free
==================  ===================  ===  ====================  ======  ====================  ======

The SRAM instances are the ``u_macro`` cells inside each wrapper. The
derandomizer read clocks are the farthest pclk sinks of the block, at up
to 3,226 um from the port.

sclk and lclk trees
-------------------

Both trees start with a chain of single buffers from the port to the
first fan-out. The sclk port net and the net of its first buffer carry
``clock_trunk``, since the far sclk sinks lie in the west pipeline
array. Deeper nets and the whole lclk tree keep the default rule.

=====  =====================  ===================  ====================  ===========  ========================================
Clock  Net                    Driver, cell         Location              Rule         Routed length (um)
=====  =====================  ===================  ====================  ===========  ========================================
sclk   ``sclk``               port, met2           1,918.43, 1,958.15    clock_trunk  met2 0.17, met3 2.30, met4 129.20
sclk   ``clknet_0_sclk``      inv_16               1,914.98, 1,827.84    clock_trunk  met2 1.36, met3 660.56, met4 250.92
sclk   ``clknet_1_0_0_sclk``  inv_12               1,250.28, 1,626.56    default      met2 1.02, met3 660.10, met4 612.92
sclk   ``clknet_2_0_0_sclk``  buf_16               587.42, 1,014.56      default      met1 13.34, met2 4.76
lclk   ``lclk``               port, met2           1,978.23, 1,958.15    default      met2 0.17, met3 22.08, met4 120.36
lclk   ``clknet_0_lclk``      buf_12               2,000.08, 1,836.00    default      met2 0.34, met3 379.50, met4 172.28
lclk   ``clknet_1_0_0_lclk``  inv_12               2,383.72, 1,664.64    default      met2 2.72, met3 434.68, met4 211.28
lclk   ``clknet_2_0_0_lclk``  inv_16               2,824.40, 1,452.48    default      met2 3.91, met3 521.87, met4 167.28
=====  =====================  ===================  ====================  ===========  ========================================

The last net of each chain fans out to two cells. sclk reaches 694 flops and
the six pipeline write clocks at a depth of 9, and lclk 65 flops at a
depth of 5.

Insertion delay to balance
--------------------------

The top level treats each clock port as a sink with the block's insertion
delay and balances its own distribution to the latest arrival (Max). The
spread below it is the block's own skew. These are the clock report's
domain figures.

======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
Clock   Flops  SRAMs  Depth  Min (ns)  Max (ns)  Target  Skew (ns)  Skew target  Result
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
sclk    694    6      9      2.404     2.645     3.500   0.240      0.600        met
pclk    6893   14     9      2.691     3.064     3.500   0.373      0.600        met
lclk    65     0      5      1.275     1.300     3.500   0.025      0.600        met
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======

Until the release layout is measured, the top level should plan for the
3.5 ns limit on every clock.

Agreement with the specification
--------------------------------

Two reports hold the layout to the plan, and each fails (non-zero exit)
when it does not hold:

* The clock report requires every gate at level 2, one trunk buffer and
  then the gate, and names each gate that is not. It finds the gates by
  name (``u_clock_control.*u_gate_*``), requires the always-enabled gate
  among them, and checks insertion delay and skew for each branch and
  each clock, and the gated share of pclk flops.
* The trunk plan report requires the gates to feed exactly the regions
  of the specification's list: window read and gain select (``window``),
  each of the three engines, the packer, the configuration registers and
  the ungated branch (``free``). It also requires that the last trunk net
  drives the gates and nothing else, that each SRAM clock pin hangs on the
  branch that the specification gives it, that every enable comes from a
  register on the ungated branch, and that the ungated gate is tied on.

Both passed on the layout above. Its figures depart from the estimates
of the specification in a few places, none of which breaks a target:

* The trunk is one ``clkbuf_16`` stage over 949 um of met4, where the
  estimate counted four ``clkbuf_16`` stages over met3 wire. Below the
  gates the tree is up to seven cells deep, nine from the port, and pclk
  insertion is 3.064 ns against the 3.3 ns carried.
* The ungated branch is not padded to the latest one. At the balancing
  step it was 0.088 ns early, less than the smallest delay cell, so it got
  none. After routing its latest sink arrives at 2.864 ns, against
  3.064 ns on the ``config`` branch.
* The engines, the packer and the configuration registers sit near the
  centre column, not in the engine and east-strip regions of the
  floorplan. Their sinks are nevertheless at most 1.8 mm from the port.
* The packer branch holds 1,419 flops against about 700 planned, and the
  gated share is 96.0% against about 92%.

Making the tables again
-----------------------

Every table comes from two reports of the routed block, made after
``make final``:

==============================================  =========================  ===========================================
Table                                           Command                    Section of the report
==============================================  =========================  ===========================================
pclk trunk, and the trunk's arrival times       ``make trunk-plan``,       pclk trunk from the port to the gates;
                                                ``make clock-report``      pclk trunk from the port; Gate locations
Branch point and gates                          ``make trunk-plan``        Branch point; Regional gates
Regions, clock figures                          ``make clock-report``      Regional gates; Gated share of pclk flops
Regions, where the sinks lie                    ``make trunk-plan``        Regions
SRAM clock pins                                 ``make trunk-plan``        SRAM clock pins
sclk and lclk trees                             ``make trunk-plan``        sclk and lclk roots; sclk and lclk trees
Insertion delay to balance                      ``make clock-report``      Domains, SRAM clock pins included
==============================================  =========================  ===========================================

``make clock-report`` writes ``build/flow/reports/clock_report.txt`` from
the final DEF and SPEF, and ``make trunk-plan`` writes
``build/flow/reports/trunk_plan.txt`` from the final database. The
commit of the layout and any uncommitted flow change go in the
paragraph at the top.
