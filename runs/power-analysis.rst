Power analysis of release 1.1 and revision B
============================================

Release 1.1 (``conon_fex-eco1``, ECO 1 on release 1.0) and revision B
(``conon_fex-spare``) draw about 120 mW at the typical corner under the
bench's workload. We split that power by unit, cell kind, enable duty,
clock branch and SRAM port, to see where a clock-gating plan would act.
Every figure below is an estimate, because the SRAM view is typical only
and sign-off charges each SRAM a fixed 5 mW on top of that view.

Run
---

The tables come from the release 4.0 sign-off run of commit c8374c0
(``runs/release-4.0.rst``), from its folders for the two layouts, with::

  make power-analysis

which runs::

  python3 scripts/power_analysis.py --output build/power-analysis/report.txt \
      "release 1.1=build/signoff/conon_fex-eco1" \
      "revision B=build/signoff/conon_fex-spare"

The script reads each run's instance power table, the activity it was
computed with, the report's figures, the clock definitions, the SRAM
view and the routed netlist that the run wrote from its own layout, plus
the kit's typical cell Liberty for pin directions. Every netlist instance
must have a row in the power table and every row but fill and tap cells
must be in the netlist. The script stops with a message on a missing
file, a line it cannot parse, an enable flop or SRAM pin without
activity, a figure missing from the report, or a total that the
instance table and the SRAM allowance do not explain to 0.01 mW. A copy
of release 1.1's folder with ``instances.tsv`` cut at 20 MB stopped it::

  power analysis: build/power-analysis/bad-instances/power/instances.tsv:359034: cannot parse 'FILLER_629_2349\tsky130_fd_sc_hd__fi'
  exit status 1

Two cross-checks hold on both runs. The traced clock tree gives exactly
the report's clock group (10.846 mW and 10.088 mW), and the traced
register clock pins (7,655 in release 1.1) equal the report's register
count. The SRAM's clock edges times the view's 13.8084 pJ give each
macro's internal power in the table to within 1%.

Groups
------

=============================  ===========  ==========
Group (mW)                     Release 1.1  Revision B
=============================  ===========  ==========
total                          120.066      119.300
internal                       49.283       48.982
switching                      20.605       20.140
leakage                        0.177        0.177
clock                          10.846       10.088
sequential                     20.945       20.951
combinational                  14.288       14.276
macro                          73.987       73.985
of it, the SRAMs' own view     23.987       23.985
of it, the allowance           50.000       50.000
=============================  ===========  ==========

Units
-----

Cells without a hierarchical name (34,255 in release 1.1, from
synthesis and the layout's buffers) are charged to the unit that their
outputs drive most, working forward. The clock tree is the set of cells
that the trace from the clock ports found. An SRAM wrapper's row holds
its macro's own view but not the allowance.

=========================  =======  ======  =======  ======
Unit                       Release 1.1      Revision B
-------------------------  ---------------  ---------------
\                          cells    mW      cells    mW
=========================  =======  ======  =======  ======
u_derand_ram_0 to 3        534      12.873  537      12.873
u_pipe_ram_0 to 5          742      12.186  766      12.183
clock tree                 713      10.846  529      10.088
u_engine_0                 7,501    7.052   7,524    7.123
u_engine_1                 7,484    7.039   7,542    7.030
g_engine_2                 7,944    6.129   7,827    6.101
u_window_reader            2,968    4.397   3,055    4.392
u_packer                   3,687    3.525   3,702    3.512
u_fragment_fifo            1,781    2.389   1,804    2.411
u_accept_fifo              580      0.626   586      0.630
u_gain_select              1,933    0.605   1,930    0.596
u_capture                  574      0.552   720      0.553
u_config                   4,424    0.476   4,447    0.445
u_link_out                 644      0.319   642      0.320
u_config_fifo              289      0.313   288      0.313
u_derandomizer             428      0.290   420      0.288
the rest                   537      0.450   458      0.443
spare cells                n/a      n/a     1,830    0.000
fillers and taps           542,009  0.000   540,969  0.000
=========================  =======  ======  =======  ======

The rest holds the ports' buffers (0.231 mW), the decoder, the clock
control, the reset synchronizers, ECO 1's 39 cells and the antenna
diodes. The largest cell kinds in release 1.1 are the SRAM (23.987 mW),
``sedfxtp_1`` (4,470 cells, 12.732 mW), ``inv_16`` (3.704 mW),
``sdfxtp_1`` (3.143 mW) and ``inv_8`` (3.063 mW). Revision B's tree
uses ``clkinv_16`` and ``clkinv_8`` where release 1.1 uses ``inv_16``
and ``inv_8``.

Enable flops
------------

The enable duty is the static probability of the flop's DE pin. Both
layouts have 4,833 enable flops with the same count in every bin. The
figures are release 1.1's, and revision B's differ by at most 0.007 mW.

==========  =====  ======
Duty        Flops  mW
==========  =====  ======
under 1%    104    0.207
1 to 3%     1,556  5.097
3 to 10%    2,402  5.938
10 to 30%   184    0.445
30 to 100%  587    2.680
==========  =====  ======

Under 10%, 4,062 flops draw 11.241 mW. The saving is the group's power
times one minus its mean duty, as if its clock stopped whenever the
enable is low.

===============  =====  ======  =====  ======
Unit             Flops  mW      Duty   Saving
===============  =====  ======  =====  ======
u_packer         834    2.887   1.7%   2.836
u_window_reader  1,398  2.319   3.3%   2.243
u_fragment_fifo  512    1.875   2.4%   1.829
u_engine_1       335    1.237   4.9%   1.177
u_engine_0       335    1.233   4.9%   1.173
g_engine_2       250    0.906   4.3%   0.867
u_accept_fifo    248    0.503   1.7%   0.494
u_config_fifo    104    0.207   0.8%   0.206
u_gain_select    30     0.043   3.3%   0.041
u_decoder        16     0.032   2.9%   0.031
total            4,062  11.241         10.896
===============  =====  ======  =====  ======

=====================================================  =====  =====  =====  ======
Register group                                         Flops  mW     Duty   Saving
=====================================================  =====  =====  =====  ======
u_window_reader.staging_rows[]                         1,344  2.240  3.3%   2.167
u_fragment_fifo.storage[][]                            512    1.875  2.4%   1.829
u_engine_1.buffer[].used.tap_row[].value[]             252    0.925  3.3%   0.895
u_engine_0.buffer[].used.tap_row[].value[]             252    0.920  3.3%   0.890
u_packer.store_energy[]                                256    0.884  1.6%   0.870
u_packer.store_time[]                                  192    0.665  1.6%   0.654
u_packer.store_quality[]                               192    0.661  1.6%   0.650
g_engine_2.u_engine_2.buffer[].used.tap_row[].value[]  168    0.607  3.3%   0.587
u_accept_fifo.storage[][]                              248    0.503  1.7%   0.494
u_config_fifo.storage[][]                              104    0.207  0.8%   0.206
=====================================================  =====  =====  =====  ======

The other groups under 10% draw 0.116 mW or less each.

Clock tree
----------

Each clock is traced from its port through buffers, inverters, delay
cells and clock gates to the clock pins of registers and SRAMs. Level 1
is the cell driven by the port. Leaf cells drive register or SRAM clock
pins.

======  =====  ========================  ========================
Domain  MHz    Release 1.1               Revision B
                cells, mW, leaves mW     cells, mW, leaves mW
======  =====  ========================  ========================
pclk    85.00  631, 9.552, 4.963         468, 8.937, 4.915
sclk    40.08  71, 1.004, 0.400          51, 0.895, 0.420
lclk    80.16  11, 0.290, 0.077          10, 0.256, 0.076
======  =====  ========================  ========================

pclk has one trunk buffer (level 1) and the seven regional gates
(level 2). Most of its tree lies at levels 8 to 11, with 558 of release
1.1's 631 cells and 8.393 mW (revision B 412 cells, 7.823 mW). sclk reaches 694
registers and the six pipeline SRAMs' write ports, lclk 65 registers.
Below each pclk gate:

==========  ==================================  ==================================
Branch      Release 1.1                         Revision B
            cells, mW, leaves mW, regs, SRAM    cells, mW, leaves mW, regs, SRAM
==========  ==================================  ==================================
config      77, 0.036, 0.021, 929, 0            51, 0.037, 0.021, 929, 0
engine_0    87, 1.599, 0.886, 920, 0            45, 1.495, 0.876, 920, 0
engine_1    96, 1.720, 0.897, 920, 0            65, 1.478, 0.848, 920, 0
engine_2    63, 1.428, 0.790, 835, 0            45, 1.304, 0.769, 835, 0
free        95, 1.502, 0.507, 279, 4            57, 1.496, 0.588, 279, 4
packer      74, 2.127, 1.285, 1,423, 0          83, 1.981, 1.229, 1,419, 0
window      138, 1.070, 0.577, 1,590, 10        121, 1.076, 0.584, 1,590, 10
==========  ==================================  ==================================

Revision B's spare flops have their clocks on tie cells, so pclk reaches
four registers fewer there.

SRAMs
-----

The SRAM view charges 13.8084 pJ per clock edge on both ports, selected
or not. Accesses per second are the root clock's frequency times the
share of time the port's chip select is low. Idle edges are those beyond
two per access, and their power is what the port would save if its clock
ran in access cycles only. Every port of a kind has the same figures,
and both layouts agree.

============  ====  ===========  =========  ===========  =======  =========
SRAMs         Port  Clock        Edges M/s  Access M/s   View mW  Idle mW
============  ====  ===========  =========  ===========  =======  =========
derand 0-3    clk0  pclk window  55.665     19.545       4x0.769  4x0.229
derand 0-3    clk1  pclk free    170.002    19.545       4x2.347  4x1.808
pipe 0-5      clk0  sclk         80.168     39.950       6x1.107  6x0.004
pipe 0-5      clk1  pclk window  55.665     19.545       6x0.769  6x0.229
============  ====  ===========  =========  ===========  =======  =========

By port kind, idle edges cost 7.231 mW on the derandomizer's read ports
(clk1, on the free-running gate), 1.373 mW on the pipeline's read ports,
0.915 mW on the derandomizer's write ports and 0.022 mW on the
pipeline's write ports, 9.542 mW in all in each layout.

Where the power goes
--------------------

Of the 120 mW, 50 mW is the SRAM allowance and 24 mW the SRAMs' own
view, which is mostly clock edges. Three parts of the rest turn with the
clock whether or not there is work. The 4,062 enable flops under 10%
duty draw 11.24 mW, of which 10.90 mW would go if their clocks stopped
while the enable is low, most of it in the window reader's staging rows
(2.17 mW), the packer's stores (2.17 mW), the fragment FIFO (1.83 mW)
and the engines' tap rows (2.37 mW). Idle SRAM clock edges cost 9.54 mW,
7.23 mW of it on the four derandomizer read ports that run from the
free gate at the full 85 MHz. The pclk tree's leaves draw 4.96 mW in
release 1.1 (4.92 mW in revision B) of its 9.55 mW (8.94 mW), with the
packer's branch the largest at 1.29 mW. These figures rest on the
typical-only SRAM view and are estimates.
