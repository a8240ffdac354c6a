100 MHz grade: trial
====================

The trial takes the release 1.1 sources unchanged, synthesizes them with
pclk at 10.000 ns and lays them out in release 1.0's floorplan with
release 1.0's flow: the same pins, straps, SRAM arrangement, scan swap and
stitch, regional gates, trunk, OCV derates and uncertainty. Only the
functional constraints differ (``constraints/fast/func.sdc``, pclk at
10.000 ns with 0.300 ns of setup uncertainty). ``make fast-trial-place``
builds it under ``build/fast-trial`` from ``flow/fast/trial.mk``, and
``make fast-trial-units`` writes the two timing reports quoted here.
Every figure is at the slow corner (ss, 1.60 V, 100 C) with 5% OCV, func
mode. SRAM paths rest on the typical-only view, derated 10%, and are
estimates.

Synthesis
---------

Synthesis at 10 ns gives 34,538 standard cells of 387,616 um2, against
32,504 cells of 381,358 um2 at 11.764 ns: 2,034 cells and 6,257 um2
(1.6%) more, with the same 7,655 registers. The starting utilization
stays at 43.6%. The synthesis estimate of the layout met 10 ns with
0.05 ns to spare.

Placement
---------

With ideal clocks and wires estimated from placement, no endpoint fails
in any group:

============  =======  =====  =======
Group         WNS      TNS    Failing
============  =======  =====  =======
sclk          +5.509   0      0
pclk          +0.471   0      0
lclk          +3.258   0      0
path delay    +0.647   0      0
asynchronous  +2.954   0      0
============  =======  =====  =======

By the unit of the endpoint (every group, TNS 0 and no failing endpoint
in each):

==========================  =======  =========
Unit                        WNS      Endpoints
==========================  =======  =========
engine 1                    +0.471   2,451
accept FIFO                 +0.647   834
engine 2                    +0.694   2,196
engine 0                    +0.697   2,451
window reader               +1.172   4,511
gain select                 +1.329   560
configuration registers     +1.364   3,071
ports                       +1.721   42
packer                      +1.819   2,649
fragment FIFO               +1.947   1,662
derandomizer                +3.103   174
link output (lclk)          +3.258   138
clock control               +4.078   24
SRAM pins                   +5.015   520
==========================  =======  =========

The twenty worst distinct paths (by start and end point) all lie in the
engines. Each is a register-to-register path inside one engine, with no
SRAM; placement estimates fold most wire delay into the cells. Launch is
the arrival at the register's output (clock to output, ideal clock), and
cells counts the cells after it::

  slack  launch logic  wire   cells  path
  0.471  0.772  7.876  0.058     21  u_engine_1.phase[5] -> u_engine_1.y[9]
  0.616  0.719  7.869  0.008     23  u_engine_1.step[3] -> u_engine_1.slice[40]
  0.650  0.719  7.847  0.008     23  u_engine_1.step[3] -> u_engine_1.slice[35]
  0.660  0.719  7.826  0.008     23  u_engine_1.step[3] -> u_engine_1.slice[38]
  0.680  0.937  7.592  0.010     26  u_engine_1.post_energy[1] -> u_engine_1.slice[34]
  0.693  0.932  7.576  0.006     17  u_engine_1.divisor[1] -> u_engine_1.remainder[26]
  0.694  1.001  7.057  0.005     23  g_engine_2.u_engine_2.quotient[11] -> g_engine_2.u_engine_2.remainder[8]
  0.697  0.725  7.783  0.017     30  u_engine_0.step[0] -> u_engine_0.slice[39]
  0.707  0.937  7.570  0.011     28  u_engine_1.post_energy[1] -> u_engine_1.slice[39]
  0.709  0.671  7.823  0.013     29  u_engine_0.step[0] -> u_engine_0.slice[40]
  0.718  0.671  7.819  0.013     29  u_engine_0.step[0] -> u_engine_0.slice[36]
  0.722  0.725  7.754  0.020     27  u_engine_0.step[0] -> u_engine_0.slice[38]
  0.725  0.697  7.784  0.015     31  g_engine_2.u_engine_2.step[0] -> g_engine_2.u_engine_2.slice[34]
  0.725  0.697  7.790  0.012     29  g_engine_2.u_engine_2.step[0] -> g_engine_2.u_engine_2.slice[32]
  0.758  0.676  7.765  0.025     22  u_engine_1.y[7] -> u_engine_1.shape_high[20]
  0.758  0.725  7.712  0.016     29  u_engine_0.step[0] -> u_engine_0.slice[32]
  0.780  0.937  7.494  0.010     26  u_engine_1.post_energy[1] -> u_engine_1.slice[36]
  0.780  0.725  7.697  0.020     26  u_engine_0.step[0] -> u_engine_0.slice[37]
  0.783  0.719  7.713  0.008     22  u_engine_1.step[3] -> u_engine_1.slice[37]
  0.784  0.734  7.213  0.029     25  u_engine_1.products_first -> u_engine_1.energy_sum[30]

The routed trial
----------------

The trial went on to GDS with release 1.0's flow, and sign-off's timing
group ran on it (``--only timing``): every item passed, with setup
+0.690 ns and hold +0.021 ns (fast corner), pclk clock arrival 3.441 ns on
average and skew 0.342 ns. From the final extraction:

==========================  =============  ================================================
Unit or path                Worst slack    Path
==========================  =============  ================================================
pclk group                  +0.688         engine 2 ``step[3]`` to ``slice[36]``, 7.73 ns logic
engine 0                    +0.698         ``y[8]`` to ``shape_high[19]``
engine 1                    +0.731         ``y[1]`` to ``time_low[19]``
window reader and staging   +0.737         ``u_config.run_enable`` to ``read_row[8]``
packer                      +1.173         ``u_config.threshold_value[1]`` to ``store_pass[8]``
gain select                 +1.423         ``u_pipe_ram_5`` read data to ``flags[7]``
derandomizer                +1.499         ``u_config.run_enable`` to ``occupancy[4]``
fragment FIFO, write side   +1.706         ``u_packer.state[1]`` to ``storage[2][4]``
SRAM read, worst of ten     +1.423         ``u_pipe_ram_5``, 8.94 ns to the read data
Gate enables, worst of six  +5.565         ``window_enable`` to the window gate
Synchronizer settling       +8.215         ``u_pclk_reset_sync`` first to second stage
==========================  =============  ================================================

The engine 2 path that the 85 MHz sign-off named (``y[0]`` to
``energy_low[22]``, +0.896 ns there and +0.765 ns on release 1.1's own
final extraction) has +1.102 ns in the trial, with about 20 cells where
release 1.1 had 31. Synthesis at 10 ns built the arithmetic anew, and no
path's logic comes near the period.

What binds
----------

Timing does not bind: no unit needs a register. The clock tree does. The
trial's clock report missed the insertion target on three branches:

==================  =====  =====  =====  =====  ======
Branch              Depth  Flops  Min    Max    Result
==================  =====  =====  =====  =====  ======
configuration       9      929    3.538  3.559  missed
engine 0            8      920    3.497  3.543  missed
engine 1            9      920    3.502  3.546  missed
ungated             9      279    3.151  3.448  met
==================  =====  =====  =====  =====  ======

pclk insertion was 3.559 ns and skew 0.408 ns. The ungated branch was the
cause. The tree builder gave its 283 sinks, spread over 1.7 x 1.3 mm,
38 leaf clusters and 9 levels, 2.44 ns below the gate (release 1.0:
1.87 ns), and the routed trim then delayed every regional branch to that
branch's latest sink. Its path from the gate ran through a clkbuf_4 that
drives one load and doubled back 340 um west and 260 um north.

The global route also read higher than release 1.0's: no overflow, but
the tightest gcell at 103% (release 1.0: 99%), in the north band above
the derandomizer array at (2,456 to 2,484, 1,587 to 1,615) um, among the
packer's store registers and their multiplexers.

The specification's subsection "100 MHz grade" gives the plan that
follows from this, and the grade's layout record gives its runs.
