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

The tables below come from the release 5.1 layouts, routed from commit
83eb76e. Release 5.2 (commit 8484edb) laid every configuration out again,
with the SRAM inputs' antenna areas of the specification (Memories);
its clock reports are in the release 5.2 run record, section Figures
from sign-off, and the trunk plan reports were not read again for it.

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
``pclk_trunk_013961``    ``pclk_trunk_013960``     clkbuf_16  1,956.84, 1,933.92    clock_trunk  7      met2 29.41, met3 5.75, met4 948.60
=======================  ========================  =========  ====================  ===========  =====  ==========================================

The trunk buffer's output switches at 0.516 ns, and the clock reaches the
gates at 0.528 to 0.529 ns. The seven gates are the only loads of the
second net, so every gate is at level 2 from the port, the gate
included.

Branch point
------------

The second trunk net runs from y = 1,935.27 down to y = 972.41 within
x = 1,962.75 to 1,968.87. The gates' clock pins lie within
x = 1,962.93 to 1,969.81 and y = 972.43 to 989.09, which is the middle of
the die (1,958.4, 979.2). The gates alternate between two columns, one
per row.

=========  ==================  ===  ==================================================  =========  ========  ======  ==============================================================
Region     Gate location       Ori  Enable source                                       Cell       Distance  Enable  Cells in series below the gate
                                                                                                             clock
=========  ==================  ===  ==================================================  =========  ========  ======  ==============================================================
config     1,958.22, 973.76    R0   ``u_clock_control.config_enable$_DFF_PP1_``         sdfstp_1   19.32     free    clkbuf_1, clkdlybuf4s50_2, inv_6, clkinv_16
engine_0   1,963.74, 976.48    MX   ``u_clock_control.engine_enable\[0\]$_DFF_PP1_``    sdfstp_1   8.28      free    none
engine_1   1,958.22, 979.20    R0   ``u_clock_control.engine_enable\[1\]$_DFF_PP1_``    sdfstp_1   19.32     free    clkdlybuf4s50_2, clkinv_8, clkinv_16
engine_2   1,963.74, 971.04    MX   ``u_clock_control.engine_enable\[2\]$_DFF_PP1_``    sdfstp_1   8.28      free    clkdlybuf4s50_2, inv_8, clkinv_16
free       1,963.74, 981.92    MX   ``u_clock_control.u_gate_free.u_cell_23``           conb_1     12.34     none    buf_12, clkinv_16
packer     1,958.22, 984.64    R0   ``u_clock_control.packer_enable$_DFF_PP1_``         sdfstp_1   19.32     free    clkbuf_2, clkbuf_2, clkdlybuf4s25_2, inv_16, clkinv_16, inv_16
window     1,963.74, 987.36    MX   ``u_clock_control.window_enable$_DFF_PP1_``         sdfstp_1   8.28      free    clkbuf_2, buf_4
=========  ==================  ===  ==================================================  =========  ========  ======  ==============================================================

The distance is the Manhattan distance in um from the gate to its enable
source. Every enable register is clocked from the ungated branch, and the
``free`` gate's enable is the high output of a tie cell. The
``clkbuf_1``, ``clkbuf_2`` and ``clkdlybuf4s*`` cells are the balancing
delay cells, and the cells after them start each subtree. Each new delay
cell goes in next to the gate, so the one nearest the gate was added
last. The balance before routing put in six of them: a
``clkdlybuf4s50_2`` below ``config``, ``engine_1`` and ``engine_2``, a
``clkdlybuf4s25_2`` below ``engine_0`` and ``packer``, and then a
``clkbuf_2`` below ``packer``. The trim on the routed layout added a
``clkbuf_1`` to ``config`` and a ``clkbuf_2`` to ``packer`` and to
``window``. The ungated branch has no delay cell.

The ``engine_0`` gate also drives a ``buf_1`` with an open output, which
the antenna repair after global routing added, so the gate's output net
has two loads and the report lists no cell in series. The branch's
``clkdlybuf4s25_2`` is the other load of that net.

The enable registers are sinks of the ungated branch, which the clock
reaches at 2.765 to 3.039 ns, and the gates are reached at 0.528 to
0.529 ns, so an enable's setup path loses about 2.2 to 2.5 ns of the
11.764 ns period.

Regions
-------

The first table gives the clock report's figures for each branch, SRAM
clock pins included. Depth counts the cells below the gate.

=========  =====  =====  =====  =====  ========  ========  =========  ======
Region     Level  Depth  Flops  SRAMs  Min (ns)  Max (ns)  Skew (ns)  Result
=========  =====  =====  =====  =====  ========  ========  =========  ======
config     2      7      929    0      3.183     3.218     0.035      met
engine_0   2      6      920    0      3.029     3.059     0.030      met
engine_1   2      6      920    0      3.067     3.102     0.035      met
engine_2   2      7      835    0      3.094     3.165     0.071      met
free       2      9      279    4      2.765     3.039     0.273      met
packer     2      9      1419   0      3.106     3.143     0.037      met
window     2      7      1590   10     2.837     3.055     0.218      met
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
config     1,900.45, 1,387.86    1,692.48 to 2,139.78  1,208.98 to 1,549.10  985.49
engine_0   2,140.72, 1,422.27    1,910.19 to 2,363.34  523.54 to 1,878.10    1,681.63
engine_1   2,131.49, 968.07      1,908.35 to 2,280.41  512.66 to 1,426.58    1,790.89
engine_2   1,789.05, 1,557.45    1,414.31 to 2,272.59  849.94 to 1,870.06    1,481.47
free       1,999.61, 1,055.53    1,636.54 to 2,751.41  469.14 to 1,513.62    3,226.03
packer     2,745.99, 1,643.47    2,445.63 to 3,076.75  1,494.70 to 1,845.46  1,586.82
window     1,734.33, 742.07      1,591.41 to 1,991.61  409.30 to 1,241.62    2,624.34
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
sclk   ``sclk``               port, met2           1,918.43, 1,958.15    clock_trunk  met2 0.17, met3 2.30, met4 60.52
sclk   ``clknet_0_sclk``      inv_16               1,914.98, 1,895.84    clock_trunk  met2 1.02, met3 17.02, met4 822.80
sclk   ``clknet_1_0_0_sclk``  clkinv_16            1,899.80, 1,071.68    default      met2 0.34, met3 971.52, met4 55.08
sclk   ``clknet_2_0_0_sclk``  clkinv_16            923.22, 1,017.28      default      met1 0.16, met2 0.68, met3 211.62, met4 8.84
lclk   ``lclk``               port, met2           1,978.23, 1,958.15    default      met2 22.61
lclk   ``clknet_0_lclk``      inv_12               1,973.40, 1,933.92    default      met2 2.72, met3 218.50, met4 382.64
lclk   ``clknet_1_0_0_lclk``  clkinv_16            2,196.96, 1,550.40    default      met2 0.51, met3 850.74, met4 82.96
=====  =====================  ===================  ====================  ===========  ================================================

The last net of the sclk chain fans out to three cells and that of lclk to
two. sclk reaches 696 flops and the six pipeline write clocks at a
depth of 8, and lclk 76 flops at a depth of 4.

Insertion delay to balance
--------------------------

The top level treats each clock port as a sink with the block's insertion
delay and balances its own distribution to the latest arrival (Max). The
spread below it is the block's own skew. These are the clock report's
domain figures.

======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
Clock   Flops  SRAMs  Depth  Min (ns)  Max (ns)  Target  Skew (ns)  Skew target  Result
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
sclk    696    6      8      1.775     1.894     3.500   0.119      0.600        met
pclk    6892   14     11     2.765     3.218     3.500   0.453      0.600        met
lclk    76     0      4      0.888     0.917     3.500   0.029      0.600        met
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======

These are the figures of the release 5.1 layout, and a top level that
places it can balance to them rather than to the 3.5 ns limit.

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

Both passed on the release 5.1 layout. Set against the specification,
its figures are:

* The trunk is one ``clkbuf_16`` stage over 949 um of met4, and the clock
  reaches the gates at 0.528 to 0.529 ns, as estimated.
* Below the gates the tree is up to nine cells deep, eleven from the
  port. pclk insertion is 3.218 ns, 0.018 ns above the 3.2 ns aimed at
  and within the 3.5 ns target.
* The latest branch is ``config`` at 3.218 ns. The others end 0.05 to
  0.18 ns before it, four of them by more than the balance's 0.10 ns
  tolerance. The trim balanced to ``engine_2``, the latest branch as
  routed, and the ``clkbuf_1`` it gave ``config`` took that branch about
  0.05 ns past ``engine_2``. The ungated branch got no delay cell and ends
  at 3.039 ns, the earliest of the seven.
* The sinks of the engines, the packer and the configuration registers
  are centred in the regions where the floorplan table of the
  specification places those units (the table is in core coordinates,
  20.24 um and 21.76 um less than the die's), and they are at most 1.8 mm
  from the port. The middle 90% of each engine's sinks spans the line
  y = 1,250 between the two parts of the centre column, and it is
  ``engine_2`` whose sinks reach west over the pipeline array's north
  side, as the table gives.
* The flop count of every branch is the one in the specification's
  table, 6,892 in all.

Compact derivative
------------------

``conon_fex-compact`` keeps the structure in its smaller die
(3,481.6 x 1,740.8 um). The figures below come from its layout, in the
floorplan of attempt B of the compact floorplan run record, and are in
the hand-off as ``trunk_plan.txt`` and ``clock_report.txt``
(``make compact-handoff``).

* The pclk pin is on met2 at (1,740.87, 1,740.56). One ``clkbuf_16`` at
  (1,736.04, 1,716.32) drives 798 um of met4 with the ``clock_trunk`` rule
  down to the gates, and the clock reaches them at 0.497 ns. The seven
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
config     8      929    0      2.974     2.994     0.020      2,165.81, 1,346.05             1,210.82
engine_0   7      920    0      2.860     2.923     0.062      1,850.24, 1,414.05             1,373.44
engine_1   7      920    0      2.938     2.976     0.038      1,993.67, 1,151.84             1,590.65
engine_2   7      835    0      2.863     2.908     0.045      2,603.80, 1,438.81             1,766.60
free       7      279    4      2.663     2.848     0.185      2,078.59, 1,021.33             3,293.72
packer     8      1423   0      2.873     2.933     0.060      2,956.40, 1,233.10             2,240.28
window     8      1590   10     2.925     3.095     0.170      1,683.43, 539.13               2,265.57
=========  =====  =====  =====  ========  ========  =========  =============================  ==============

The farthest distance is from the pclk port. 6,617 of the 6,896 pclk
flops (96.0%) are behind a gate other than ``free``.

======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
Clock   Flops  SRAMs  Depth  Min (ns)  Max (ns)  Target  Skew (ns)  Skew target  Result
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
sclk    696    6      7      2.368     2.578     3.500   0.210      0.600        met
pclk    6896   14     10     2.663     3.095     3.500   0.432      0.600        met
lclk    76     0      6      1.442     1.455     3.500   0.013      0.600        met
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======

Both reports pass on the compact layout. pclk insertion is 3.095 ns,
0.095 ns above the 3.0 ns aimed at, and the ``window`` branch is the
latest. The trim on the routed layout, on its own extraction, balanced
to ``engine_2`` at 3.021 ns and left every branch between 2.969 and
3.167 ns, ``window`` the latest after the ``clkdlybuf4s15_2`` it gave
that branch. The clock report, on the final extraction, reads them 0.07
to 0.12 ns earlier, and the ungated branch 0.25 ns before the latest.
The enable registers are reached at 2.663 to 2.848 ns and the gates at
0.497 ns, so an enable's setup path loses about 2.2 to 2.4 ns, close to
release 1.0's.

100 MHz grade
-------------

``conon_fex-fast`` keeps release 1.0's trunk: the same pclk pin, one
``clkbuf_16`` at (1,956.84, 1,933.92) driving 949 um of met4 with the
``clock_trunk`` rule to the seven gates at the branch point, which it
reaches at 0.533 ns. Every gate is at level 2, and the enable registers
sit 8 to 19 um from their gates on the ungated branch. The SRAM clock
pins hang on the same branches as in release 1.0. The tree builder
clusters sinks over up to 400 um in the grade (the specification,
100 MHz grade), and it built the ungated branch with 24 leaves and
8 levels below its gate, against 26 and 9 in release 1.0. The figures
come from the grade's layout, ``make fast-trunk-plan`` and
``make fast-clock-report``:

=========  =====  =====  =====  ========  ========  =========  =============================  ==============
Region     Depth  Flops  SRAMs  Min (ns)  Max (ns)  Skew (ns)  Centre of the sinks            Farthest (um)
=========  =====  =====  =====  ========  ========  =========  =============================  ==============
config     8      929    0      2.998     3.032     0.034      1,899.10, 1,411.11             943.92
engine_0   9      920    0      3.130     3.161     0.030      2,133.11, 1,012.52             1,734.58
engine_1   8      920    0      2.915     2.991     0.075      1,793.30, 1,398.88             1,657.49
engine_2   7      835    0      2.974     3.015     0.041      2,193.63, 1,560.77             1,554.91
free       8      279    4      2.837     3.005     0.168      1,994.45, 1,002.46             3,226.03
packer     8      1423   0      3.089     3.139     0.050      2,783.78, 1,652.47             1,606.78
window     7      1590   10     2.870     3.014     0.144      1,728.27, 785.85               2,624.34
=========  =====  =====  =====  ========  ========  =========  =============================  ==============

======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
Clock   Flops  SRAMs  Depth  Min (ns)  Max (ns)  Target  Skew (ns)  Skew target  Result
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======
sclk    696    6      9      2.456     2.659     3.500   0.204      0.600        met
pclk    6896   14     11     2.837     3.161     3.500   0.324      0.600        met
lclk    76     0      4      1.187     1.213     3.500   0.026      0.600        met
======  =====  =====  =====  ========  ========  ======  =========  ===========  ======

Both reports pass. pclk insertion is 3.161 ns, 0.057 ns earlier than
release 1.1's 3.218 ns, and the ``engine_0`` branch is the latest, with
0.03 ns of skew inside it. The ungated branch starts earliest, at
2.837 ns, which gives the domain its 0.324 ns of skew. 6,617 of the
6,896 pclk flops (96.0%) are behind a gate other than ``free``. The
enable registers are sinks of the ungated branch, reached at 2.837 to
3.005 ns, and the gates at 0.533 ns, so an enable's setup path loses
about 2.3 to 2.5 ns of the 10 ns period. The regional gates keep at
least 6.062 ns of clock-gating setup slack (``make fast-units``). Over
the grade's layout runs for release 3.0 (the grade's layout record),
with the same tree options, insertion moved between 3.07 and 3.79 ns, so
the clock report of every rebuild decides.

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
