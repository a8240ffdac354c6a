SRAM input antennas
===================

The antenna checks of the router and of sign-off count a macro's gate
areas but none of the metal inside it, so a net into an SRAM could pass
them while its GDS, with the macro's own metal joined to the pin, broke
the rule. This record gives the measurement of the macro, the check of a
layout built before the change, and the layouts rebuilt after it. The
method is in the specification (Memories); the release run is
``runs/release-5.2.rst``.

The macro
---------

``scripts/sram_antenna.py`` extracted the kit's GDS of the SRAM with the
klayout module and, for each of the 59 inputs, measured the side area of
the metal joined to the pin on its own layer and each layer above while
that layer is etched. No cut above a pin's layer and no diffusion is
joined to any input. The gate area on each pin's net in the GDS equals
the sum over the macro's SPICE netlist (0.222 um2 on ``clk0`` and
``clk1``, 0.600 elsewhere) on every input. The largest shares of the 400
allowed on met3 and met4 with no diode:

=============  =====  ===================  =====  =====================
Pin            Layer  Own side area (um2)  Ratio  Stated gate area (um2)
=============  =====  ===================  =====  =====================
``clk0``       met3   50.18                226.0  0.0744
``addr0[7]``   met3   114.37               190.6  0.2541
``addr1[7]``   met4   95.83                159.7  0.3004
``clk1``       met4   33.82                152.3  0.1153
``din0[0]``    met4   24.02                40.0   0.4799
=============  =====  ===================  =====  =====================

The script stopped, as it should, on a LEF whose ``clk0`` gate area was
0.3 um2 and on a technology LEF without the met3 thickness.

A layout before the change
--------------------------

Release 1.0's layout, built from commit 20a64b6 with ``make final`` at 8
threads, was checked on its routed DEF:

* the router's check with a copy of the LEF that states the macro's own
  metal as partial areas (``sram_antenna.py --partial``), which that
  check adds: one violation, ``clknet_leaf_4_sclk`` at
  ``u_pipe_ram_1.u_macro/clk0``, 556.97 on met3 against 400, of which the
  macro's own met3 gives 226.0;
* sign-off's antenna check (``--only antenna``) with the copy of that
  commit: PASS; with the new copy, which states 0.0744 um2 on ``clk0``:
  FAIL, the same net and pin at 968.82 against 400.

Sign-off's check passed that layout with the ``--partial`` copy too: the
same command run by hand read 324.68 on that net, its own wires alone.
It reads no partial areas, which is why the copy that the flow and
sign-off read states reduced gate areas instead.

The layouts after it
--------------------

With the new copy, ``make final``, ``eco-layout``, ``compact-final``,
``spare-final``, ``spare-eco1-layout``, ``fast-final`` and ``lp-final``
rebuilt every configuration from synthesis on, in two lanes of 8
threads (32 to 97 s a target). The flows are otherwise unchanged; the
global-route repair and the router's cure after detailed routing acted
on what the new areas showed:

Violations at global route are of all nets; an open gate is a gate with
an open output that the repair hangs on a net in place of many diodes.

================  ==============  =========================  ==========================================
Configuration     Violations at   Repair after global route  Router's cure after detailed route
                  global route
================  ==============  =========================  ==========================================
release 1.0       201             21 repeaters, 3 open       3 diodes, 3 repeaters
                                  gates
compact           154             11 repeaters, 1 open gate  8 diodes, 5 repeaters, 2 open gates
grade             214             18 repeaters, 2 open       2 diodes, 1 repeater, 2 open gates
                                  gates
revision B        192             14 repeaters, 2 open       1 bridge, 4 diodes, 4 repeaters
                                  gates
revision C        234             23 repeaters, 6 open       3 diodes, 2 repeaters, 1 open gate
                                  gates
================  ==============  =========================  ==========================================

On every final DEF, the seven configurations' included, sign-off's check
(the same command on the same views, run by hand) and the router's check
found no violation. The router's check with the ``--partial`` copy gave
these worst SRAM inputs, the macro's own metal included:

==============================  ========================================  ==============
Configuration                   Pin                                       Ratio (of 400)
==============================  ========================================  ==============
conon_fex, conon_fex-eco1       ``u_pipe_ram_0.u_macro/addr0[2]`` met3    281.8 (70%)
conon_fex-compact               ``u_pipe_ram_0.u_macro/addr1[6]`` met3    304.6 (76%)
conon_fex-fast                  ``u_pipe_ram_1.u_macro/clk0`` met3        242.2 (61%)
conon_fex-spare, -spare-eco1    ``u_derand_ram_1.u_macro/clk0`` met3      244.5 (61%)
conon_fex-lp                    ``u_pipe_ram_5.u_macro/addr1[5]`` met3    307.7 (77%)
==============================  ========================================  ==============

In release 1.0's layout ``clknet_leaf_4_sclk`` at
``u_pipe_ram_1.u_macro/clk0`` now reads 242.2, with no cell added to the
net: its met3 near the pin is shorter.

``signoff run --only slack,clocks,electrical,antenna`` on release 1.0,
the compact, the grade and revision C passed every item. The setup and
hold items moved by at most 6 ps from release 5.1's; revision C's pclk
insertion is 3.458 ns, as before.

Revision B's balance after routing
----------------------------------

Revision B's own clock report was not read before the first release run
of these layouts (commit 74952e2), and that run stopped at it, for
revision B and for the metal-only ECO made on it: a pclk insertion of
3.521 ns against the 3.5 ns target, on the window branch (3.218 to
3.521 ns). Revision B's routed wires had moved, and the trim after
routing put a ``clkbuf_1`` below the ungated and window gates for
shortfalls of 0.139 and 0.138 ns, which gave 0.395 and 0.514 ns by the
trim's own timing. The same flow from 20a64b6, with the earlier views,
still gave 2.940 to 3.242 ns. Revision C's setting ``FEX_BALANCE_UNDO = 1``,
which takes a delay cell out again where it puts its branch past the
target, now stands in revision B's configuration (commit 8484edb). The
trim then took six cells out, and the clock reports read:

====================  ====================  ====================  ====================
Configuration         pclk min to max,      sclk                  lclk
                      skew
====================  ====================  ====================  ====================
conon_fex-spare       2.691-3.131, 0.439    2.056-2.199, 0.143    1.106-1.130, 0.024
conon_fex-spare-eco1  2.692-3.139, 0.448    2.057-2.200, 0.143    1.107-1.131, 0.024
conon_fex-lp          2.990-3.458, 0.468    2.699-3.107, 0.408    1.321-1.348, 0.027
====================  ====================  ====================  ====================

The SRAM inputs' figures of revision B and its ECO did not change with
the trim (table above).

Not done
--------

No check of the top's GDS itself with the macros' metal was run; the
router's check with the partial areas, which are measured on the macro's
GDS, stands for it. The figures above
are of the work tree's layouts, whose DEFs equal the release run's
(``runs/release-5.2.rst``).
