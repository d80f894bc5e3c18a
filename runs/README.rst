Runs
====

One row per run that decided something. Timing is at the slow corner with 5%
OCV and 0.21 ns of setup uncertainty, hold at the fast corner unless stated.
Runs from the grade trial on are at 6.009 ns unless named for 7.011 ns.
Up to the clock tree the clocks are ideal. Area is the standard cells without
fill. Each record gives the paths, the diagnosis and the figures before and
after.

==========================  =========  ===========  =========  =====  ===========  ==========  =====  ==========  ====================================
Run                         NUM_TAPS   Stage        WNS (ns)   TNS    Hold (ns)    Overflow    DRC    Area (um2)  Record
==========================  =========  ===========  =========  =====  ===========  ==========  =====  ==========  ====================================
first synthesis             128        synthesis    n/a        n/a    n/a          n/a         n/a    n/a         ``01_first_synthesis.rst``
trial r3                    128        placement    -2.05      -412   n/a          n/a         n/a    n/a         ``02_trial_placement.rst``
trial r4                    128        placement    -0.568     -12.8  n/a          n/a         n/a    n/a         ``02_trial_placement.rst``
trial r5                    128        placement    +0.097     0      n/a          n/a         n/a    n/a         ``02_trial_placement.rst``
trial r6                    128        placement    -0.607     n/a    n/a          n/a         n/a    n/a         ``02_trial_placement.rst``
trial r8                    128        placement    +0.150     0      n/a          n/a         n/a    n/a         ``02_trial_placement.rst``
placement                   96         placement    +0.189     0      n/a          n/a         n/a    716,000     ``03_placement_96.rst``
route 1                     96         clock tree   +0.010     0      +0.099       n/a         n/a    842,078     ``04_clock_tree_and_route.rst``
route 3                     96         clock tree   +0.656     0      +0.100       n/a         n/a    801,502     ``04_clock_tree_and_route.rst``
route 4                     96         global rt.   +0.662     0      +0.085       734         n/a    805,069     ``04_clock_tree_and_route.rst``
route 7                     96         global rt.   +0.587     0      +0.100       29          n/a    801,974     ``04_clock_tree_and_route.rst``
route 8                     96         det. route   +0.605     0      +0.100       25          0      801,647     ``04_clock_tree_and_route.rst``
route 9                     96         GDS          +0.176     0      +0.040       n/a         0      801,690     ``04_clock_tree_and_route.rst``
first sign-off              96         sign-off     +0.176     0      +0.040       n/a         0      801,690     ``05_signoff.rst``   
second sign-off (PASS)      96         sign-off     +0.176     0      +0.040       n/a         0      801,690     ``05_signoff.rst``   
review, barrel shifter      96         floorplan    n/a        n/a    n/a          n/a         n/a    n/a         ``06_second_review.rst``
review, indexed read        96         det. route   +0.725     0      +0.101       1           0      804,329     ``06_second_review.rst``
review sign-off (PASS)      96         sign-off     +0.201     0      +0.053       n/a         0      804,329     ``06_second_review.rst``
closure b, regions off      96         global rt.   +0.549     0      +0.100       about 20    n/a    n/a         ``08_closure.rst``
closure d, scan_en tree     96         global rt.   +0.542     0      +0.078       9           n/a    802,052     ``08_closure.rst``
closure v2, ring moved      96         global rt.   +0.671     0      +0.076       1           n/a    n/a         ``08_closure.rst``
closure v6, route again     96         global rt.   +0.531     0      +0.054       0           n/a    n/a         ``08_closure.rst``
closure v9, scan by gate    96         global rt.   +0.355     0      +0.071       0           n/a    n/a         ``08_closure.rst``
closure v11, banks early    96         global rt.   +0.563     0      +0.076       20          n/a    n/a         ``08_closure.rst``
closure v12, ingress        96         global rt.   +0.707     0      +0.093       0           n/a    797,062     ``08_closure.rst``
views on ab5be88            96         views        n/a        n/a    n/a          n/a         n/a    n/a         ``07_views.rst``
closure post-route stage    96         ECO          +0.600     0      +0.077       n/a         0      n/a         ``08_closure.rst``
closure sign-off            96         sign-off     +0.601     0      +0.078       n/a         0      797,068     ``08_closure.rst``
release 1.0 (PASS)          96         sign-off     +0.601     0      +0.078       0           0      797,068     ``09_release.rst``
ECO trial, mean places      96         ECO          -2.324     -7.99  -0.120       n/a         0      n/a         ``10_eco_clip_flag.rst``
ECO trial, places by unit   96         ECO          +0.177     0      +0.067       n/a         0      n/a         ``10_eco_clip_flag.rst``
ECO sign-off 1 (stopped)    96         sign-off     n/a        n/a    n/a          n/a         n/a    n/a         ``10_eco_clip_flag.rst``
ECO, a leaf for each gate   96         ECO          +0.259     0      +0.079       n/a         0      809,770     ``10_eco_clip_flag.rst``
ECO sign-off (PASS)         96         sign-off     +0.260     0      +0.078       n/a         0      809,770     ``10_eco_clip_flag.rst``
release 1.1 (PASS)          96         sign-off     +0.260     0      +0.078       n/a         0      809,770     ``11_release_1_1.rst``
grade trial, 1.1 RTL        96         placement    -0.311     -29.2  n/a          n/a         n/a    n/a         ``12_grade_trial.rst``
grade trial, 1.1 RTL        96         global rt.   -0.165     -3.22  +0.055       2           n/a    802,248     ``12_grade_trial.rst``
banks on size 4 nets        96         global rt.   +0.078     0      +0.049       1           n/a    802,342     ``12_grade_trial.rst``
banks on size 4 nets        96         sign-off     -0.008     -0.02  +0.046       n/a         n/a    n/a         ``12_grade_trial.rst``
ungated window, 6 of 8      96         post-route   -0.445     -1.56  +0.047       n/a         n/a    n/a         ``12_grade_trial.rst``
widened window              96         global rt.   +0.027     0      +0.079       n/a         n/a    808,894     ``12_grade_trial.rst``
detector, slices, spares    96         global rt.   +0.204     0      +0.060       n/a         n/a    805,389     ``13_grade_closure.rst``
detector, slices, spares    96         sign-off     +0.060     0      +0.062       n/a         n/a    n/a         ``13_grade_closure.rst``
release 2.0 layout          96         global rt.   +0.355     0      +0.060       2           n/a    809,495     ``13_grade_closure.rst``
release 2.0 layout          96         post-route   +0.096     0      +0.126 slow  n/a         0      n/a         ``13_grade_closure.rst``
sign-off 6.009 ns (PASS)     96         sign-off     +0.096     0      +0.081       2           0      809,513     ``13_grade_closure.rst``
sign-off 7.011 ns (PASS)     96         sign-off     +0.988     0      +0.081       2           0      809,513     ``13_grade_closure.rst``
release 2.0 (PASS)          96         sign-off     +0.096     0      +0.081       2           0      809,513     ``14_release_2_0.rst``
threshold overflow case     96         bench        n/a        n/a    n/a          n/a         n/a    n/a         ``15_threshold_case.rst``
release 2.1 sources         96         bench        n/a        n/a    n/a          n/a         n/a    n/a         ``16_clip_rule_sources.rst``
2.1 ECO stage               96         metal ECO    n/a        n/a    n/a          n/a         0      809,513     ``17_clip_rule_eco.rst``
2.1 DRC, LVS (PASS)         96         sign-off     n/a        n/a    n/a          n/a         0      n/a         ``17_clip_rule_eco.rst``
2.1 sign-off 6.009 ns       96         sign-off     +0.096     0      +0.081       n/a         n/a    809,513     ``17_clip_rule_eco.rst``
2.1 sign-off 7.011 ns       96         sign-off     +0.988     0      +0.081       n/a         n/a    809,513     ``17_clip_rule_eco.rst``
release 2.1, first try      96         release      n/a        n/a    n/a          n/a         n/a    n/a         ``18_release_2_1.rst``
release 2.1 (PASS)          96         sign-off     +0.096     0      +0.081       n/a         0      809,513     ``18_release_2_1.rst``
bench end line              96         bench        n/a        n/a    n/a          n/a         n/a    n/a         ``19_bench_end_line.rst``
2.1 power split, 6.009 ns   96         power        n/a        n/a    n/a          n/a         n/a    809,513     ``20_power_split.rst``
2.1 power split, 7.011 ns   96         power        n/a        n/a    n/a          n/a         n/a    809,513     ``20_power_split.rst``
3.0 baseline, 6.009 ns      96         global rt.   +0.355     0      +0.029       11          n/a    811,824     ``21_baseline_3_0.rst``
3.0 baseline, 7.011 ns      96         global rt.   +1.357     0      +0.029       11          n/a    811,824     ``21_baseline_3_0.rst``
family branches, banks      96         bench        n/a        n/a    n/a          n/a         n/a    n/a         ``24_family_branches_and_bank_distance.rst``
2.1 power, phases and IR    96         power        n/a        n/a    n/a          n/a         n/a    809,513     ``25_power_measurement.rst``
no fanout trees, bank ties  96         global rt.   +0.242     0      +0.053       1           n/a    797,235     ``22_synthesis_and_ties.rst``
3.0 tree, baseline netlist  96         global rt.   +0.498     0      +0.074       2           n/a    n/a         ``23_clock_tree_and_hold.rst``
3.0 tree, 3.0 sources       96         sign-off     +0.030     0      +0.090       1           0      801,451     ``23_clock_tree_and_hold.rst``
3.0, setup margin 0.10      96         sign-off     +0.007     0      +0.086       n/a         n/a    802,518     ``26_release_3_0.rst``
3.0, setup margin 0.25      96         sign-off     +0.078     0      +0.091       n/a         n/a    799,624     ``26_release_3_0.rst``
3.0 layout at 7d05d64       96         sign-off     +0.163     0      +0.051       2           0      804,162     ``26_release_3_0.rst``
3.0 layout at a03b939       96         post-route   +0.091     0      +0.065       3           0      803,576     ``26_release_3_0.rst``
3.0 record 6.009 ns         96         sign-off     +0.247     0      +0.097       4           0      803,694     ``27_release_3_0_signoff.rst``
3.0 record 7.011 ns (PASS)  96         sign-off     +1.068     0      +0.097       4           0      803,694     ``27_release_3_0_signoff.rst``
release 3.0, 6.009 (PASS)   96         sign-off     +0.247     0      +0.097       4           0      803,694     ``27_release_3_0_signoff.rst``
release 3.0, 7.011 (PASS)   96         sign-off     +1.068     0      +0.097       4           0      803,694     ``27_release_3_0_signoff.rst``
compact placement           96         placement    -0.079     -6.10  n/a          n/a         n/a    n/a         ``28_compact_first_pass.rst``
compact, inverter tree      96         clock tree   n/a        n/a    n/a          n/a         n/a    n/a         ``28_compact_first_pass.rst``
compact, buffer tree        96         clock tree   +0.437     0      +0.009       n/a         n/a    796,188     ``28_compact_first_pass.rst``
compact global route        96         global rt.   +0.545     0      +0.082       0           n/a    797,247     ``28_compact_first_pass.rst``
compact route               96         det. route   n/a        n/a    n/a          n/a         0      797,247     ``28_compact_first_pass.rst``
compact 6.009 ns, no row    96         sign-off     +0.061     0      +0.078       0           0      797,247     ``28_compact_first_pass.rst``
compact 7.011 ns (PASS)     96         sign-off     +1.063     0      +0.078       0           0      797,247     ``28_compact_first_pass.rst``
compact 6.009 ns (PASS)     96         sign-off     +0.061     0      +0.078       0           0      797,247     ``28_compact_first_pass.rst``
3.1 layout at 7925ec5       96         sign-off     +0.046     0      +0.076       n/a         n/a    801,110     ``29_release_3_1.rst``
3.1 record 6.009 ns         96         sign-off     +0.059     0      +0.075       0           n/a    800,105     ``29_release_3_1.rst``
3.1 record 7.011 ns         96         sign-off     +1.061     0      +0.075       0           n/a    800,105     ``29_release_3_1.rst``
compact 2nd, 6.009 (PASS)   96         sign-off     +0.440     0      +0.086       0           0      795,360     ``29_release_3_1.rst``
compact 2nd, 7.011 (PASS)   96         sign-off     +1.082     0      +0.086       0           0      795,360     ``29_release_3_1.rst``
release 3.1, 6.009 (PASS)   96         sign-off     +0.059     0      +0.075       0           0      800,105     ``29_release_3_1.rst``
release 3.1, 7.011 (PASS)   96         sign-off     +1.061     0      +0.075       0           0      800,105     ``29_release_3_1.rst``
==========================  =========  ===========  =========  =====  ===========  ==========  =====  ==========  ====================================
