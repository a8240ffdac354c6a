Conon-FEX clock trunk plan
==========================

pclk enters ``conon_fex`` at the middle of the north edge. One
``clkbuf_16`` next to the port drives a single double-width met4 wire down
the centre column to the middle of the die, where seven
``sky130_fd_sc_hd__sdlclkp_4`` gates stand in one column. Six of them
gate the regions of the pclk plan (window read and gain select, the three
fit engines, the packer and the configuration registers). The seventh is
tied on and feeds the ungated branch, so every branch passes through the
same cell. Below each gate come the branch's balancing delay cells and
then a conventional subtree from the tree builder. A delay cell stands
beside the subtree's root, and the gate drives the wire across to it. The
flow balances the regional branches before routing and trims all seven
on the routed layout. sclk and lclk enter beside pclk and get
conventional trees.

This note gives the top-level team the measured figures of that
structure. The plan itself is in the Conon-FEX specification, section
Clocks and regional gating.

The tables below come from the release layout, routed from commit
4f1b93d.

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
``pclk_trunk_013719``    ``pclk_trunk_013718``     clkbuf_16  1,956.84, 1,933.92    clock_trunk  7      met2 28.73, met3 4.83, met4 949.52
=======================  ========================  =========  ====================  ===========  =====  ==========================================

The trunk buffer's output switches at 0.519 ns, and the clock reaches the
gates at 0.531 ns. The seven gates are the only loads of the second net,
so every gate is at level 2 from the port, the gate included.

Branch point
------------

The second trunk net runs from y = 1,935.27 down to y = 972.41 within
x = 1,963.67 to 1,968.87. The gates' clock pins lie within
x = 1,962.93 to 1,969.81 and y = 972.43 to 989.09, which is the middle of
the die (1,958.4, 979.2). The gates alternate between two columns, one
per row.

=========  ==================  ===  ==================================================  =========  ========  ======  =========================================================
Region     Gate location       Ori  Enable source                                       Cell       Distance  Enable  Cells in series below the gate
                                                                                                             clock
=========  ==================  ===  ==================================================  =========  ========  ======  =========================================================
config     1,958.22, 973.76    R0   ``u_clock_control.config_enable$_DFF_PP1_``         sdfstp_1   19.32     free    clkbuf_1, clkbuf_2, clkdlybuf4s25_2, buf_12, inv_16
engine_0   1,963.74, 976.48    MX   ``u_clock_control.engine_enable\[0\]$_DFF_PP1_``    sdfstp_1   8.28      free    clkbuf_2, clkdlybuf4s25_2, inv_12
engine_1   1,958.22, 979.20    R0   ``u_clock_control.engine_enable\[1\]$_DFF_PP1_``    sdfstp_1   19.32     free    clkbuf_2, clkbuf_2, clkdlybuf4s25_2, inv_6, inv_16
engine_2   1,963.74, 971.04    MX   ``u_clock_control.engine_enable\[2\]$_DFF_PP1_``    sdfstp_1   8.28      free    clkbuf_2, clkdlybuf4s25_2, buf_16, inv_12
free       1,963.74, 981.92    MX   ``u_clock_control.u_gate_free.u_cell_23``           conb_1     7.74      none    clkbuf_2, inv_16, inv_8
packer     1,958.22, 984.64    R0   ``u_clock_control.packer_enable$_DFF_PP1_``         sdfstp_1   19.32     free    clkbuf_1, clkbuf_2, clkdlybuf4s18_2, inv_12, inv_16, inv_16
window     1,963.74, 987.36    MX   ``u_clock_control.window_enable$_DFF_PP1_``         sdfstp_1   8.28      free    clkbuf_2, buf_12
=========  ==================  ===  ==================================================  =========  ========  ======  =========================================================

The distance is the Manhattan distance in um from the gate to its enable
source. Every enable register is clocked from the ungated branch, and the
``free`` gate's enable is the high output of a tie cell. The
``clkbuf_1``, ``clkbuf_2`` and ``clkdlybuf4s*`` cells are the balancing
delay cells, and the cells after them start each subtree. Each new delay
cell goes in next to the gate, so the one nearest the gate was added
last. The balance before routing gave every regional branch except
``window`` its ``clkdlybuf4s*`` cell, then a ``clkbuf_2`` to ``config``
and ``engine_1`` and a ``clkbuf_1`` to ``config``. The trim on the routed
layout added a ``clkbuf_2`` to every branch except ``config``, the
ungated one included, and then the ``clkbuf_1`` to ``packer``.

The enable registers are sinks of the ungated branch, which the clock
reaches at 2.830 to 3.062 ns, and the gates are reached at 0.531 ns, so
an enable's setup path loses about 2.3 to 2.5 ns of the 11.764 ns
period.

Regions
-------

The first table gives the clock report's figures for each branch, SRAM
clock pins included. Depth counts the cells below the gate.

=========  =====  =====  =====  =====  ========  ========  =========  ======
Region     Level  Depth  Flops  SRAMs  Min (ns)  Max (ns)  Skew (ns)  Result
=========  =====  =====  =====  =====  ========  ========  =========  ======
config     2      8      929    0      3.008     3.052     0.044      met
engine_0   2      7      920    0      2.957     3.001     0.044      met
engine_1   2      8      920    0      3.001     3.038     0.037      met
engine_2   2      7      835    0      2.959     3.041     0.082      met
free       2      9      279    4      2.830     3.062     0.232      met
packer     2      9      1419   0      3.049     3.094     0.046      met
window     2      7      1590   10     2.921     3.075     0.154      met
=========  =====  =====  =====  =====  ========  ========  =========  ======

6,613 of the 6,892 pclk flops (96.0%) are behind a gate other than
``free``, against the target of 85%.

The second table tells where each region's sinks lie. The centre is the
mean of the clock pin positions, each span holds the middle 90% of the
sinks, and the last column is the Manhattan distance from the pclk port
to the farthest sink.

=========  ====================  ====================  ====================  ==============
Region     Centre                x span                y span                Farthest (um)
=========  ====================  ====================  ====================  ==============
config     1,998.88, 1,444.67    1,769.31 to 2,208.32  1,282.54 to 1,622.42  925.24
engine_0   1,832.72, 1,434.13    1,483.77 to 2,197.61  618.86 to 1,880.94    1,605.10
engine_1   2,040.33, 981.10      1,752.87 to 2,275.43  542.70 to 1,287.98    1,770.21
engine_2   2,222.19, 1,603.14    1,952.97 to 2,421.30  999.66 to 1,905.30    1,353.56
free       2,053.40, 1,055.47    1,704.11 to 2,626.45  646.06 to 1,494.70    3,226.03
packer     2,790.67, 1,637.24    2,484.73 to 3,125.97  1,489.26 to 1,840.02  1,654.67
window     1,734.54, 748.45      1,591.87 to 2,047.73  401.26 to 1,290.58    2,624.34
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

=====  =====================  ===================  ====================  ===========  ================================================
Clock  Net                    Driver, cell         Location              Rule         Routed length (um)
=====  =====================  ===================  ====================  ===========  ================================================
sclk   ``sclk``               port, met2           1,918.43, 1,958.15    clock_trunk  met2 0.17, met3 23.46, met4 65.96
sclk   ``clknet_0_sclk``      inv_16               1,889.68, 1,890.40    clock_trunk  met2 1.02, met3 17.48, met4 824.84
sclk   ``clknet_1_0_0_sclk``  inv_12               1,874.04, 1,063.52    default      met2 0.34, met3 1,203.19, met4 48.91
sclk   ``clknet_2_0_0_sclk``  buf_12               669.30, 1,014.56      default      met1 0.03, met2 2.55, met3 23.48, met4 51.68
lclk   ``lclk``               port, met2           1,978.23, 1,958.15    default      met2 0.17, met3 49.68, met4 22.44
lclk   ``clknet_0_lclk``      buf_12               2,027.68, 1,933.92    default      met1 0.46, met2 0.34, met3 503.70, met4 207.88
lclk   ``clknet_1_0_0_lclk``  inv_16               2,538.74, 1,727.20    default      met2 0.68, met3 517.72, met4 231.20
lclk   ``clknet_2_0_0_lclk``  inv_16               3,062.22, 1,496.00    default      met2 5.61, met3 142.14
=====  =====================  ===================  ====================  ===========  ================================================

The last net of the sclk chain fans out to two cells and that of lclk to
three. sclk reaches 694 flops and the six pipeline write clocks at a
depth of 8, and lclk 65 flops at a depth of 5.

Insertion delay to balance
--------------------------

The top level treats each clock port as a sink with the block's insertion
delay and balances its own distribution to the latest arrival (Max). The
spread below it is the block's own skew. These are the clock report's
domain figures.

======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
Clock   Flops  SRAMs  Depth  Min (ns)  Max (ns)  Target  Skew (ns)  Skew target  Result
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
sclk    694    6      8      2.406     2.520     3.500   0.115      0.600        met
pclk    6892   14     11     2.830     3.094     3.500   0.264      0.600        met
lclk    65     0      5      1.125     1.163     3.500   0.037      0.600        met
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======

These are the figures of the release layout, and the top level can
balance to them rather than to the 3.5 ns limit.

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

Both passed on the release layout, and its figures agree with the
estimates of the specification:

* The trunk is one ``clkbuf_16`` stage over 950 um of met4, and the clock
  reaches the gates at 0.531 ns.
* Below the gates the tree is up to nine cells deep, eleven from the
  port, and pclk insertion is 3.094 ns against the 3.2 ns aimed at.
* Every branch ends within 0.10 ns of the latest one, which is
  ``packer`` at 3.094 ns. The ungated branch got a delay cell in the trim
  and ends at 3.062 ns.
* The engines, the packer and the configuration registers sit where the
  floorplan table of the specification places them, and their sinks are
  at most 1.8 mm from the port.

The one difference is in the flop counts. The ``window`` branch holds
1,590 flops, one fewer than the specification's table gives, and pclk
6,892 in all.

Compact derivative
------------------

``conon_fex-compact`` keeps the structure in its smaller die
(3,481.6 x 1,740.8 um). The figures below come from its layout, attempt
B of the compact floorplan run record, and are in the hand-off as
``trunk_plan.txt`` and ``clock_report.txt`` (``make compact-handoff``).

* The pclk pin is on met2 at (1,740.87, 1,740.56). One ``clkbuf_16`` at
  (1,736.04, 1,716.32) drives 837 um of met4 with the ``clock_trunk`` rule
  down to the gates, and the clock reaches them at 0.493 ns. The seven
  gates are the only loads of that net, so each is at level 2.
* The gates stand in one column at x = 1,740.64, y = 862.24 to 878.56,
  the middle of the die (1,740.8, 870.4). Their enable registers sit 8 to
  12 um away on the ungated branch.
* The derandomizer array is in the south-east, so the read clocks of its
  bottom row, at its south-east corners, are the farthest pclk sinks,
  3,294 um from the port. The pipeline read clocks and the derandomizer
  write clocks hang on ``window`` as in release 1.0.

=========  =====  =====  =====  ========  ========  =========  =============================  ==============
Region     Depth  Flops  SRAMs  Min (ns)  Max (ns)  Skew (ns)  Centre of the sinks            Farthest (um)
=========  =====  =====  =====  ========  ========  =========  =============================  ==============
config     8      929    0      2.788     2.810     0.022      2,054.96, 1,240.32             1,144.71
engine_0   7      920    0      2.706     2.754     0.048      2,415.50, 1,357.56             1,391.47
engine_1   8      920    0      2.784     2.822     0.038      2,204.25, 1,444.36             1,707.30
engine_2   8      835    0      2.798     2.832     0.034      1,850.41, 1,303.32             1,621.80
free       9      279    4      2.765     2.847     0.083      2,044.45, 920.97               3,293.72
packer     7      1423   0      2.645     2.707     0.061      2,986.82, 1,278.20             2,251.72
window     6      1590   10     2.631     2.777     0.146      1,695.75, 520.09               2,265.57
=========  =====  =====  =====  ========  ========  =========  =============================  ==============

The farthest distance is from the pclk port. 6,617 of the 6,896 pclk
flops (96.0%) are behind a gate other than ``free``.

======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
Clock   Flops  SRAMs  Depth  Min (ns)  Max (ns)  Target  Skew (ns)  Skew target  Result
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
sclk    694    6      8      2.156     2.332     3.500   0.176      0.600        met
pclk    6896   14     11     2.631     2.847     3.500   0.216      0.600        met
lclk    65     0      8      1.445     1.477     3.500   0.032      0.600        met
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======

Both reports pass on the compact layout. pclk insertion is 2.847 ns
against the 3.0 ns aimed at, and the ungated branch is the latest. The
trim on the routed layout, on its own extraction before fill, left every
branch between 2.812 and 2.936 ns. The clock report, on the final
extraction, reads them 0.08 to 0.11 ns earlier, and the packer branch
0.14 ns before the latest. The enable registers are reached at 2.765 to
2.847 ns and the gates at 0.493 ns, so an enable's setup path loses about
2.3 ns, as in release 1.0.

100 MHz grade
-------------

``conon_fex-fast`` keeps release 1.0's trunk: the same pclk pin, one
``clkbuf_16`` at (1,956.84, 1,933.92) driving 949 um of met4 with the
``clock_trunk`` rule to the seven gates at the branch point, which it
reaches at 0.524 ns. Every gate is at level 2, and the enable registers
sit 8 to 19 um from their gates on the ungated branch. The SRAM clock
pins hang on the same branches as in release 1.0. The tree builder
clusters sinks over up to 400 um in the grade, which gives the ungated
branch 25 leaves and 7 levels below its gate (the specification, 100 MHz
grade). The figures come from the grade's layout, ``make fast-trunk-plan``
and ``make fast-clock-report``:

=========  =====  =====  =====  ========  ========  =========  =============================  ==============
Region     Depth  Flops  SRAMs  Min (ns)  Max (ns)  Skew (ns)  Centre of the sinks            Farthest (um)
=========  =====  =====  =====  ========  ========  =========  =============================  ==============
config     7      929    0      3.185     3.218     0.033      1,875.42, 1,491.78             905.05
engine_0   6      920    0      3.203     3.228     0.024      2,121.37, 1,706.05             1,318.08
engine_1   8      920    0      3.243     3.275     0.033      2,111.94, 1,005.28             1,868.69
engine_2   7      835    0      3.189     3.225     0.036      2,063.01, 688.31               1,881.30
free       9      279    4      3.067     3.205     0.138      1,938.91, 1,309.54             3,226.03
packer     7      1423   0      3.142     3.187     0.046      2,649.18, 1,679.32             1,503.95
window     8      1590   10     2.927     3.318     0.392      1,654.78, 845.76               2,624.34
=========  =====  =====  =====  ========  ========  =========  =============================  ==============

======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
Clock   Flops  SRAMs  Depth  Min (ns)  Max (ns)  Target  Skew (ns)  Skew target  Result
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
sclk    694    6      8      2.096     2.256     3.500   0.160      0.600        met
pclk    6896   14     11     2.927     3.318     3.500   0.392      0.600        met
lclk    65     0      3      0.940     0.961     3.500   0.021      0.600        met
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======

Both reports pass. pclk insertion is 3.318 ns, 0.22 ns later than release
1.1's, and the window branch is the latest, with 0.39 ns of skew inside
it between its pipeline SRAM read clocks and its flops. 6,617 of the
6,896 pclk flops (96.0%) are behind a gate other than ``free``. The
enable registers are reached at up to 3.205 ns and the gates at
0.524 ns, so an enable's setup path loses about 2.7 ns of the 10 ns
period and keeps 5.90 ns of clock-gating setup slack. Insertion moved
between 3.07 and 3.79 ns over the grade's runs with the same tree options
(the grade's layout record), so the clock report of every rebuild
decides.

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
``build/flow/reports/trunk_plan.txt`` from the final database. For the
compact derivative, ``make compact-clock-report`` and
``make compact-trunk-plan`` write them under ``build/compact/reports/``. The
commit of the layout and any uncommitted flow change go in the
paragraph at the top.
