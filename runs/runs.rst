Runs
====

=========  =========  ================  ===========  ========  =========  ========  ===========  =========  ===========================
run        commit     stage reached     WNS (ps)     TNS (ns)  hold       overflow  DRC count    area       record
=========  =========  ================  ===========  ========  =========  ========  ===========  =========  ===========================
estimate   4207800    model             n/a          n/a       n/a        n/a       n/a          n/a        ``throughput_estimate.rst``
synth 8    d293d10    synthesis         n/a          n/a       n/a        n/a       n/a          142,475    ``sizing.rst``
                                                                                                 cells
run 0a     d293d10    global placement  n/a          n/a       n/a        n/a       n/a          181,000    ``place_run0.rst``
                      (legalization                                                              instances
                      failed)
run 0b     (working   placement         -568         -538.1    n/a        n/a       n/a          93,261     ``place_run0.rst``
           tree)      (region check                                                              cells
                      failed)
synth 6    3067af1    synthesis         n/a          n/a       n/a        n/a       n/a          77,336     ``sizing.rst``
                                                                                                 cells
run 1      cf38921    placement         -132.9       -76.7     -6.0       n/a       n/a          19,674     ``place_run1.rst``
                                                               (FF,                              um2, 50%
                                                               ideal)
run 2      988bc25 +  placement         -190.8       -142.3    -5.9       n/a       n/a          19,659     ``place_run2.rst``
           held       (66 overlaps,                            (FF,                              um2, 50%
           slices     rejected)                                ideal)
run 3      46ed83f    placement         0.0          0         -8.9       n/a       n/a          19,358     ``place_run3.rst``
                                        (+0.6)                 (FF,                              um2, 49%
                                                               ideal)
run 4      12f81cc +  global route      -329.2       -140.4    +4.1       0         n/a          21,542     ``cts_run4.rst``
           working    (clock tree                              (FF)                              um2, 56%
           tree       rejected)
run 5      RTL        clock tree        -40.7        -0.05     +7.9       n/a       n/a          21,395     ``cts_run5.rst``
           ad7c8cf,                                            (FF)                              um2, 52%
           flow       global route      -110.0       -90.5     -24.0      0         n/a
           4d48b21    (before                                  (FF)
                      repair)
run 6      RTL        clock tree        -6.9         -0.05     +3.0       n/a       n/a          21,718     ``run6.rst``
           4601a0c,                                            (FF)                              um2, 52%
           flow       global route      -75.6        -63.6     -42.8      0         n/a
           d262c3e    (no repair)                              (FF)
                      detailed route    n/a          n/a       n/a        n/a       52,934
                      (stopped in its                                               after the
                      second                                                        first
                      iteration)                                                    iteration
run 7      RTL        clock tree        -6.9         -0.05     +3.0       n/a       n/a          21,718     ``run7.rst``
           4601a0c,                                            (FF)                              um2, 52%
           flow       global route      -53.3        -42.8     -27.0      0         n/a
           2a57476,   (no repair)                              (FF)
           5d7357b    detailed route    n/a          n/a       n/a        n/a       33,277
           from the   (stopped in its                                               after the
           tree       second                                                        first
                      iteration)                                                    iteration
run 8      RTL        placement         +0.3         0         -7.5       n/a       n/a          20,352     ``run8.rst``
           4601a0c,                                            (FF,                              um2, 49%
           flow                                                ideal)
           72f62f4    clock tree        -10.4        -0.025    +7.1       n/a       n/a          21,669
                                                               (FF)                              um2, 52%
                      global route      -100.3       -71.1     -43.5      0         n/a
                      (no repair)                              (FF)
                      detailed route    n/a          n/a       n/a        n/a       37,644
                      (stopped after                                                after the
                      its first                                                     first
                      iteration)                                                    iteration
run 9      RTL        detailed route    n/a          n/a       n/a        n/a       7,397        21,669     ``run9.rst``
           4601a0c,   (stopped after                                                after two    um2, 52%
           flow       two iterations)                                               iterations
           e0edd6e;   timing ECO        -31.6        -0.57     -37.7      n/a       7,397
           ECO on     (threshold        (from                  (FF)
           85adb5e    swaps only)       -98.7)
                      sign-off          -31.6        n/a       -27.0      n/a       n/a
                      (FAIL: clocks;                           (FF)
                      six checks open)
pad trial  43d76c6    detailed route    n/a          n/a       n/a        n/a       29,197       n/a        ``pad_trial.rst``
           (grid)     on run 9's                                                    after the
                      placement, first                                              first
                      iteration                                                     iteration
run 10     RTL        placement         +0.4         0         -7.6       n/a       n/a          48.1% at   ``run10.rst``
           4601a0c,                                            (FF,                              the
           flow                                                ideal)                            floorplan
           3a36363,   clock tree        -22.5        -0.41     +7.8       n/a       n/a          21,693
           global                                              (FF)                              um2, 52%
           route      global route,     -36.8        -4.33     -4.5       0         n/a          21,838
           a9ca6b4    two repair                               (FF)                              um2, 53%
                      rounds
run 11     RTL        placement         +0.3         0         -7.7       n/a       n/a          48.1% at   ``run11.rst``
           4601a0c,                                            (FF,                              the
           flow                                                ideal)                            floorplan
           b9f977d    clock tree        -9.2         -0.10     +7.9       n/a       n/a          21,641
                                                               (FF)                              um2, 52%
                      global route,     -25.8        -0.97     +1.2       0         n/a          21,732
                      two repair                               (FF)                              um2, 52%
                      rounds
                      detailed route    -30.6        n/a       -5.0       n/a       3,496
                      (two iterations)  (extracted)            (FF)                 after two
                                                                                    iterations
                      timing ECO        -14.0        -0.16     -5.0       n/a       3,496
                      (threshold                               (FF)
                      swaps only)
                      sign-off          -14.0        -0.16     -1.9       n/a       n/a
                      (FAIL: rtl's                             (FF)
                      stale row; six
                      checks open)
run 12     RTL        placement         +0.4         0         -5.7       n/a       n/a          20,437     ``run12.rst``
           4601a0c,                                            (FF,                              um2, 49%
           flow                                                ideal)
           02ddcb3    clock tree        -14.1        -0.04     +4.6       n/a       n/a          21,455
                                                               (FF)                              um2, 52%
                      global route,     -24.5        -0.57     -3.9       0         n/a          21,578
                      two repair                               (FF)                              um2, 52%
                      rounds
                      detailed route    -33.0        n/a       -11.9      n/a       0
                      (to the router's  (extracted)            (FF)                 after five
                      own end)                                                      iterations
                      ECO with          -14.3        -0.04     +5.1       n/a       2,875
                      buffers (stopped  (estimate)             (FF,                 after two
                      in its router                            estimate)            iterations
                      pass)
run 14     RTL        placement         +0.3         0         -6.2       n/a       n/a          20,440     ``run14.rst``
           4601a0c,                                            (FF,                              um2, 49%
           flow                                                ideal)
           45e0e2e    clock tree        -4.2         -0.02     +7.5       n/a       n/a          21,477
           (tree                                               (FF)                              um2, 52%
           8dc02db,   global route,     -28.7        -1.61     +5.5       0         n/a          21,727
           final      two repair                               (FF)                              um2, 52%
           accf561)   rounds
                      detailed route    -37.6        n/a       -11.5      n/a       0
                      (to the router's  (extracted)            (FF)                 after six
                      own end)                                                      iterations
                      ECO with          -16.3        -0.07     +5.1       n/a       0
                      buffers           (extracted)            (FF)                 after three
                                                                                    iterations
                      sign-off          -16.3        -0.07     +5.3       n/a       1 short      15,221
                      (FAIL: three                                                  (VDD-VSS,    um2 of
                      stale rows;                                                   M8)          cells
                      routing, lvs,
                      slack open)
run 15     RTL        clock tree        -4.2         -0.02     +7.5       n/a       n/a          21,477     ``run15.rst``
           4601a0c,                                            (FF)                              um2, 52%
           flow       global route,     -19.6        -0.42     +1.2       0         n/a          21,728
           8476f86    two repair                               (FF)                              um2, 52%
           (ECO       rounds
           ec3a25c)   detailed route    -14.8        n/a       -13.9      n/a       0
                      (to the router's  (extracted)            (FF)                 after seven
                      own end)                                                      iterations
                      ECO, swaps and    +5.0         0         +5.1       n/a       0
                      buffers, final    (extracted)            (FF)
                      swap round
                      sign-off          -12.5        n/a       passed     n/a       0 shorts
                      (FAIL: slack,
                      electrical,
                      clocks)
run 16     RTL        detailed route    -14.8        n/a       +1.2       n/a       0            as run 15  ``run16.rst``
           4601a0c,   (as run 15)       (extracted)            (FF, SDC
           flow                                                read on
           3c6ec20,                                            the SPEF)
           ECO        ECO, clock        +4.5         0         +4.5       n/a       0
           e4380c3    split, second     (extracted)            (FF)
                      repair round
                      sign-off          +4.5         0         +4.5       n/a       0 shorts     15,225
                      (PASS, 29                                                                  um2 of
                      checks)                                                                    cells
release    bb29592    make signoff      -14.8        n/a       +1.2       n/a       0            as run 16  ``release.rst``
           (RTL       from a clean      (routed,               (FF)
           4601a0c)   checkout, as      extracted)
                      run 16
                      sign-off          +4.5         0         +4.5       n/a       0 shorts     15,225
                      (PASS, 28                                (FF)                              um2 of
                      checks; lock                                                               cells
                      n/a)
run 17     RTL        tree              -45.5        -1.2      +4.8       n/a       n/a          96,848     ``run17_trial.rst``
trial 1    205ff93,   global route,     -87.0        -17.9     -33.3      0         n/a          cells
           flow       first
           dab9495    round 1,          -117.3       -10.6     -2.2
                      stopped
run 17     RTL        tree              -52.2        -0.47     +9.5       n/a       n/a          99,147     ``run17_trial.rst``
trial 2    7d1cd26    global route,     -85.6        -25.7     -26.1      0         n/a          cells,
                      first                                                                      51.6% at
                      round 1,          -127.2       -2.56     -1.0                              floorplan
                      stopped
run 18     RTL        tree              -46.7        -0.22     +7.6       n/a       n/a          98,899     ``run18.rst``
attempt 1  ddcbbcb    global route,     -72.1        -22.3     -15.2      0         n/a          cells
                      first
                      round 1           -70.2        -3.84     -3.4
                      round 2,          -59.4        -4.96     -4.0       0
                      stopped in
                      detailed route
run 18     RTL        tree              -28.1        -0.11     +9.6       n/a       n/a          99,287     ``run18.rst``
attempt 2  ea53aab    global route,     -50.1        -18.2     -8.8       0         n/a          cells,
                      first                                                                      51.7% at
                      round 1           -57.7        -2.59     +8.8                              floorplan
                      round 2,          -54.3        -1.06     -17.5      0
                      stopped
run 18     RTL        tree              -9.5         -0.17     +6.8       n/a       n/a          99,451     ``run18.rst``
attempt 3  6701a31    global route,     -88.6        -32.5     -48.5      0         n/a          cells,
                      first                                                                      51.7% at
                      round 1           -74.8        -9.93     -5.7                              floorplan
                      round 2,          -63.8        -1.29     -5.6       0
                      stopped
run 18     RTL        tree              -3.5         -0.04     +6.8       n/a       n/a          99,451     ``run18.rst``
tree       6701a31,   global route,     -80.9        -19.5     -12.8      0         n/a          cells
trial      leaf       first
           split      round 1           -36.8        -2.86     -2.5
                      round 2,          -37.2        -5.59     -46.1      0
                      stopped
run 19     RTL        placement,        -78.5        -34.07    -7.7       n/a       n/a          99,451     ``run19.rst``
try 1      6701a31,   stopped                                                                    cells
           transmit
           region
           below the
           banks
run 19     flow       placement         +0.1         0         -7.9       n/a       n/a          99,451     ``run19.rst``
try 2      e5718d3    tree              -12.1        -1.52     +7.0       n/a       n/a          cells
           (south-    global route,     -96.3        -61.2     -41.6      0         n/a
           east       first
           region)    round 1           -112.9       -36.3     -41.0
                      round 2,          -94.0        -16.1     -7.1       0
                      stopped
run 19     flow       placement         +0.1         0         -7.9       n/a       n/a          99,451     ``run19.rst``
try 3      3116f67    tree              -5.4         -0.02     +9.9       n/a       n/a          cells
           (south-    global route,     -87.9        -25.6     -2.8       0         n/a
           west       first
           region)    round 1           -57.6        -3.77     -1.4
                      round 2           -32.8        -2.55     +8.6       0
                      detailed route    -17.8        n/a       -28.9      n/a       0
                                        (extracted)            (FF)
                      ECO, clock        +5.3         0         +5.2       n/a       0
                      split, one        (extracted)            (FF)
                      router pass
                      sign-off          +5.3         0         +5.2       n/a       0 shorts     16,729
                      (PASS, 29                                                                  um2 of
                      checks)                                                                    cells
=========  =========  ================  ===========  ========  =========  ========  ===========  =========  ===========================

Timing is at SS in ``func`` with 5% derates and 27 ps uncertainty, with
ideal clocks up to placement and propagated clocks from the clock tree on;
hold is at FF.

Trials that decided a change without a full run: ``grid_trial.rst`` (the
supply straps' pitch against the flow's own drop estimate and a routing
window), ``backend_trial.rst`` (the ECO, fill, final and GDS stages on a
routed window) and ``pad_trial.rst`` (the stacks' M6 pads against the
detailed router's first iteration on run 9's placement), ``eco_trial.rst``
(the ECO with buffers on run 11's routed database), ``cts_run12_trials.rst``
(clock trees on run 12's placement) and ``eco_ndr_trial.rst`` (the ECO's
router pass on run 12 without the clock nets' non-default rules: 799
markers after the first iteration against 3,672, converged to 0 in four
iterations; setup -106.0 ps after the full repair's clones were routed,
which made the ECO's setup repair swaps only). The global-route
repair was tried on run 9's clock-tree database first (one round: -69.6 ps
with the read-back SPEF alone, -37.5 ps with the placement estimate read
ahead of it; ``flow/groute_repair.tcl``).
