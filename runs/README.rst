Runs
====

One row per run that decided something. WNS and TNS are the worst setup
figures of the functional mode at the slow corner in ns over every path
group. From first-route on, the worst path is not a register path but the
2.0 ns bound on the accept FIFO's write-pointer crossing; on release 1.0
the pclk register paths end at +0.895 ns (the release records give every
group as the router's timer read it then; the release notes give them from the
sign-off timer, +0.896 ns here). Hold is the worst hold slack, overflow
is global-route overflow in tracks (with the tightest gcell for the
compact layouts), area is the standard-cell area in um2 without the
SRAMs. Timing figures rest on the typical-only SRAM view and are
estimates.

==================  ================  ======  =====  ======  ========  ===  =======  ==========================
Run                 Stage reached     WNS     TNS    Hold    Overflow  DRC  Area     Record
==================  ================  ======  =====  ======  ========  ===  =======  ==========================
trial-synthesis-2   synthesis         n/a     n/a    n/a     n/a       n/a  325,430  ``trial-synthesis.rst``
trial-synthesis-3   synthesis         n/a     n/a    n/a     n/a       n/a  386,646  ``trial-synthesis.rst``
trial-placement     placement         +0.71   0.00   n/a     44 (est)  n/a  386,646  ``trial-placement.rst``
first-route         GDS               +0.563  0.00   +0.057  0         0    503,928  ``first-route.rst``
first-signoff       sign-off          +0.563  0.00   +0.057  0         0    503,928  ``first-signoff.rst``
second-signoff      SIGNOFF PASS      +0.563  0.00   +0.057  0         0    503,928  ``second-signoff.rst``
release-signoff     SIGNOFF PASS      +0.563  0.00   +0.057  0         0    503,928  ``release-signoff.rst``
lookup-in-config    placement         +0.59   0.00   n/a     15 (est)  n/a  n/a      ``closure-congestion.rst``
closure-B           GDS               +0.649  0.00   +0.057  1         n/a  n/a      ``closure-clock.rst``
closure-D           GDS               n/a     n/a    n/a     1         n/a  n/a      ``closure-clock.rst``
closure-E           GDS               n/a     n/a    n/a     0         n/a  n/a      ``closure-clock.rst``
closure-F           GDS               +0.765  0.00   +0.082  0         0    n/a      ``closure-clock.rst``
closure-G           GDS               n/a     n/a    n/a     1         n/a  n/a      ``closure-clock.rst``
closure-I           GDS               +0.754  0.00   +0.064  0         0    500,395  ``closure-clock.rst``
closure-signoff     sign-off, 29      +0.754  0.00   +0.064  0         0    500,395  ``closure-signoff.rst``
release-1.0         SIGNOFF PASS      +0.754  0.00   +0.064  0         0    500,395  ``release-1.0.rst``
eco1-first          sign-off, 2       n/a     n/a    n/a     n/a       n/a  n/a      ``eco-1.rst``
eco1-second         sign-off, 9       +0.754  0.00   +0.059  n/a       n/a  n/a      ``eco-1.rst``
eco1-third          sign-off, 29      +0.754  0.00   +0.059  n/a       0    500,820  ``eco-1.rst``
release-1.1         SIGNOFF PASS      +0.754  0.00   +0.059  n/a       0    500,820  ``release-1.1.rst``
compact-A           GDS               +0.743  0.00   +0.056  0 (104%)  n/a  n/a      ``compact-floorplan.rst``
compact-B           GDS               +0.744  0.00   +0.070  0 (99%)   0    501,455  ``compact-floorplan.rst``
compact-C           GDS               n/a     n/a    n/a     1         n/a  n/a      ``compact-floorplan.rst``
compact-D           GDS               n/a     n/a    n/a     0 (92%)   n/a  n/a      ``compact-floorplan.rst``
compact-E           GDS, sign-off     +0.747  0.00   +0.010  0 (95%)   n/a  n/a      ``compact-floorplan.rst``
                    groups, 1 fail
compact-signoff     SIGNOFF PASS      +0.744  0.00   +0.070  0 (99%)   0    501,455  ``compact-floorplan.rst``
release-2.0         SIGNOFF PASS,     +0.744  0.00   +0.070  0 (99%)   0    501,455  ``release-2.0.rst``
                    three configs
fast-trial          GDS, sign-off     +0.682  0.00   +0.021  0 (103%)  n/a  n/a      ``fast-trial.rst``
                    timing
fast-A              GDS               +0.695  0.00   n/a     0 (107%)  n/a  n/a      ``fast-layout.rst``
fast-B              GDS               +0.720  0.00   n/a     0 (109%)  n/a  n/a      ``fast-layout.rst``
fast-first          sign-off, all     +0.683  0.00   n/a     0 (106%)  n/a  n/a      ``fast-layout.rst``
                    but DRC run
fast-reserves       GDS               +0.662  0.00   n/a     0 (100%)  n/a  n/a      ``fast-layout.rst``
fast-signoff        SIGNOFF OPEN,     +0.669  0.00   +0.034  0 (100%)  0    513,596  ``fast-layout.rst``
                    power and IR
release-3.0         three PASS,       +0.669  0.00   +0.034  0 (100%)  0    513,596  ``release-3.0.rst``
                    grade OPEN
fast-power-ir       power, IR pass    n/a     n/a    n/a     n/a       n/a  n/a      ``bench-periods.rst``
                    at 10 ns
bench-periods       FAIL, lock        +0.669  0.00   +0.034  0 (100%)  0    513,596  ``bench-periods.rst``
                    alone, all four
release-3.1         four PASS         +0.669  0.00   +0.034  0 (100%)  0    513,596  ``release-3.1.rst``
spare-A             GDS               n/a     n/a    n/a     0 (100%)  n/a  n/a      ``spare-revision-b.rst``
spare-B             GDS               n/a     n/a    n/a     0 (102%)  n/a  n/a      ``spare-revision-b.rst``
spare-C             GDS, sign-off     n/a     n/a    n/a     0 (100%)  n/a  n/a      ``spare-revision-b.rst``
                    1 fail
spare-D             sign-off, all     +0.729  0.00   +0.057  0 (100%)  0    515,541  ``spare-revision-b.rst``
                    but record
spare-eco1          sign-off in       +0.729  0.00   +0.057  n/a       0    515,541  ``spare-eco1.rst``
                    parts, no DRC
release-4.0         six PASS          +0.729  0.00   +0.057  0 (100%)  0    515,541  ``release-4.0.rst``
power-analysis      analysis          n/a     n/a    n/a     n/a       n/a  n/a      ``power-analysis.rst``
lp-trials 1-19      clock tree,       n/a     n/a    n/a     n/a       n/a  n/a      ``revision-c.rst``
                    19 routed
lp-20               sign-off          +0.673  0.00   +0.093  1 (97%)   n/a  n/a      ``revision-c.rst``
                    clocks fail
lp-25               sign-off in       +0.686  0.00   +0.081  1 (95%)   0    532,070  ``revision-c.rst``
                    groups, all
                    but crossings
release-5.0         seven PASS        +0.686  0.00   +0.081  1 (95%)   0    532,070  ``release-5.0.rst``
mends-seven         sign-off in       +0.650  0.00   +0.050  1 to 55   n/a  502,776  ``reset-mends.rst``
                    groups, all                              (96% to        to
                    passed                                   103%)          533,271
mends-lp 1-5        GDS, clock        +0.750  0.00   +0.072  2 (96%)   0    533,271  ``reset-mends.rst``
                    report met at 5
release-5.1         seven PASS        +0.650  0.00   +0.050  1 to 55   0    502,776  ``release-5.1.rst``
                                                             (96% to        to
                                                             103%)          533,271
sram-antennas       GDS, sign-off     +0.656  0.00   +0.050  1 to 55   n/a  n/a      ``sram-antennas.rst``
                    groups of four                           (96% to
                                                             103%)
release-5.2 first   four PASS, two    +0.656  0.00   +0.050  1 to 55   0    n/a      ``release-5.2.rst``
                    own clock                                (96% to
                    reports failed                           103%)
release-5.2         seven PASS        +0.656  0.00   +0.050  1 to 55   0    502,776  ``release-5.2.rst``
                                                             (96% to        to
                                                             103%)          533,271
==================  ================  ======  =====  ======  ========  ===  =======  ==========================
