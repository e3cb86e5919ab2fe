Runs
====

One row for each run that decided something. Slacks are the worst over modes and corners,
from sign-off where it ran and from the flow's own report otherwise. Overflow is in gcell edges
over capacity at global routing (placement: the placer's density overflow). DRC counts the
router's markers and sign-off's routing and deck faults. E1 was stopped once sign-off's
equivalence check had failed, and the ECO's incremental global route prints no overflow
figure. G1 and T1 were timed by sign-off's slack check alone, C2, C5 and K2 by the flow alone, and
K3 by sign-off's slack and clocks checks. K1 ran every sign-off check but the function group.
From B1 the overflow counts gcell edges over their adjusted capacity that still had free tracks.
L1 was timed by the flow alone on the fix's paths (its WNS is that of the paths through the used
spares) and checked by sign-off's equiv and frozen checks only; the fix's incremental global route
prints no overflow figure. W1 and W3 were timed by the flow alone (W1 on its global routes, its
detailed routing stopped at the sixth pass), W2b ran the early IR trial alone, and W3 also ran
sign-off's IR check. F19's figures of 1.5 and 1.6 equal those of F17 and F18 and take no row of
their own. D1 was kept for its area alone, D2 was timed by the flow alone at placement, and D4 by
the flow alone on its final layout. D3 stopped when the extraction refused its routed layout and
was not timed. V1 held the rebuilt layouts of 1.5, 1.6 and 1.7 to their digests and was not timed,
and M3 ran sign-off's front checks alone. F20 ran every sign-off check with the release 1.6 bench,
whose four runs of 1.6's limits failed on the derivative. N1 gives the worst of the three layouts'
route reports (the flow alone), and its metal fix on the repaired 1.5 layout stopped at its first
query. N2 failed only its power goal. F22 gives the worst over the L and the wide derivative, F23 over
all three, and the record gives each product's figures. Their overflow is not recorded.

====  ======================================  =========  ===========  =======  =========  ==============  ====================  ===========================
Run   Stage reached (commit)                  WNS (ps)   TNS (ps)     Hold     Overflow   DRC             Cell area             Record
====  ======================================  =========  ===========  =======  =========  ==============  ====================  ===========================
S1    synthesis (f56b4a7)                     +19 est.   --           --       --         --              12,274 (synthesis)    01_first_synthesis.rst
P1    placement, trial netlist                -23.5      -172         +9.1     0.0995     --              7,655 um2             02_trial_placement.rst
P2    placement, CI (b69af21)                 +28.1      0            +6.7     --         --              53.9% of the L        02_trial_placement.rst
R1    first detailed route                    +18.1      0            -3.4     96         2,156 router    --                    03_route_closure.rst
R2    routed and merged (65ba287)             +23.7      0            +8.3     4          0 router        9,579 um2, 55.6%      03_route_closure.rst
F1    full sign-off on R2                     +23.7      0            +8.3     4          2 routing, 0    9,579 um2             04_first_signoff.rst
F2    sign-off power and ir on R2             --         --           --       --         --              IR 6.83% VDD          04_first_signoff.rst
R3    routed, notch and macro wall (33ef566)  +16.2      0            +6.6     2          0 router        9,590 um2, 55.6%      03_route_closure.rst
F3    full sign-off on R3, recorded           +23.7      0            +6.2     2          0 routing, 0    9,590 um2             05_second_signoff.rst
R4    power grid for the measured load        -0.3       -0.3         +7.9     3          0 router        9,629 um2             06_power_grid.rst
F4    full sign-off on R4, recorded           +15.3      0            +7.0     3          0 routing, 0    9,629 um2             06_power_grid.rst
I1    power and ir on R4, new limits          --         --           --       --         --              IR VSS 2.05%          07_closure.rst
R5    M6 free, south gap (72ac1cf)            +33.8      0            +12.6    0          0 router        9,720 um2, 56.1%      07_closure.rst
F5    full sign-off on R5, recorded           +39.1      0            +11.8    0          0 routing, 0    9,720 um2             07_closure.rst
R6    clock buffer ECO (61d3485)              +33.8      0            +12.7    0          0 router        9,720 um2             07_closure.rst
R7    dense M6 at side edges (c4b0e04)        +22.9      0            +12.0    0          0 router        9,649 um2, 55.9%      07_closure.rst
F6    full sign-off on R7, recorded           +31.3      0            +11.0    0          1 routing, 0    9,649 um2             07_closure.rst
R8    notch strip, pin layers (f50c0fc)       +27.2      0            +12.0    0          0 router        9,649 um2, 55.9%      07_closure.rst
F7    release sign-off on R8 (afe6758)        +34.4      0            +11.2    0          0 routing, 0    9,649 um2             08_release.rst
R9    outline clearance (285a60f)             +32.5      0            +11.9    0          0 router        9,634 um2, 55.8%      09_release_1_1.rst
F8    full sign-off on R9                     +43.4      0            +11.0    0          0 routing, 0    9,634 um2             09_release_1_1.rst
R10   lane receivers on VDD_SW (89befdf)      +19.1      0            +11.9    0          0 router        9,660 um2, 55.9%      09_release_1_1.rst
F9    release sign-off on R10 (45c3cfb)       +29.8      0            +11.5    0          0 routing, 0    9,660 um2             09_release_1_1.rst
E1    1.2 ECO on R10, one join (a35be1e)      --         --           --       --         0 router        185 cells added       10_release_1_2.rst
E2    1.2 ECO, every join (981ac01)           +29.8      0            +11.0    --         0 routing, 0    9,677 um2, 56.0%      10_release_1_2.rst
F10   release sign-off on E2 (27e9215)        +29.8      0            +11.0    --         0 routing, 0    9,677 um2             10_release_1_2.rst
B1    baseline, 1.2 folded (e05433d)          +28.6      0            +10.9    1          0 routing, 0    9,710 um2, 56.1%      11_release_1_3.rst
G1    SRAM gates alone (a015fc9)              +16.5      0            +11.3    2          0 router        9,717 um2, 56.1%      11_release_1_3.rst
R11   SRAM and register gating (e981cc4)      +19.4      0            +12.2    22         0 router        9,922 um2, 56.9%      11_release_1_3.rst
F11   full sign-off on R11                    +24.5      0            +11.0    22         0 routing, 0    9,922 um2             11_release_1_3.rst
R12   lane registers load in reset (a12fc08)  +19.5      0            +12.1    3          0 router        9,849 um2, 56.6%      11_release_1_3.rst
F12   first release sign-off (960f25b)        +26.8      0            +11.2    3          0 routing, 0    9,849 um2             11_release_1_3.rst
R13   trial, tree at -max_slew 55             +9.0       0            +11.8    1          0 router        9,993 um2, 57.2%      11_release_1_3.rst
F13   release sign-off on R12 (920e3a3)       +26.8      0            +11.2    3          0 routing, 0    9,849 um2             11_release_1_3.rst
T1    1.3 RTL at 909 ps, trial (b8a5219)      +25.8      0            +11.3    2          0 router        10,002 um2, 57.2%     12_release_1_4.rst
C1    sized LVT gates, SRAM clocks (3360e67)  +5.7       0            +11.0    4          0 routing, 0    9,638 um2             12_release_1_4.rst
C2    bank at 909 ps (2a1f7d0)                +27.7      0            +11.2    6          0 router        9,640 um2, 55.8%      12_release_1_4.rst
C3    lanes, SRAM clock rule (53040e6)        +33.1      0            +11.1    5          0 routing, 0    9,792 um2             12_release_1_4.rst
C4    threshold and crossbar, not kept        +29.3      0            +10.9    17         0 routing, 0    9,763 um2             12_release_1_4.rst
C5    trunk driver rule on F14's placement    +27.1      0            +11.8    22         0 router        9,746 um2, 56.2%      12_release_1_4.rst
F14   first release run (74a728b)             +27.5      0            +11.3    9          0 routing, 0    9,740 um2             12_release_1_4.rst
F15   release sign-off (3154cba)              +35.7      0            +11.3    22         0 routing, 0    9,746 um2             12_release_1_4.rst
K1    spares on the grid, trial (99769dc)     +42.9      0            +11.0    35         0 routing, 0    9,941 um2, 57.0%      13_release_1_5.rst
K2    gate buffer beside the gate (265ab4b)   +25.5      0            +11.9    27         0 router        9,961 um2, 57.1%      13_release_1_5.rst
M1    bench front run, new tests (f1840e4)    --         --           --       --         --              29 of 30 mutants      13_release_1_5.rst
F16   first release run (f1840e4)             +34.6      0            +10.0    27         0 routing, 0    9,961 um2             13_release_1_5.rst
K3    gate buffer beside the root (749a253)   +38.9      0            +10.9    31         0 router        9,903 um2, 56.8%      13_release_1_5.rst
F17   release sign-off (749a253, 911e065)     +38.9      0            +10.9    31         0 routing, 0    9,903 um2             13_release_1_5.rst
L1    fix, read behind the local OR           -1.1       -1.1         +33.9    --         0 router        9,903 um2             14_release_1_6.rst
L2    fix, read at the select (0c4f123)       +39.0      0            +10.9    --         0 routing, 0    9,903 um2             14_release_1_6.rst
M2    bench front run, 1.6 steps (d6e1837)    --         --           --       --         --              29 of 30 mutants      14_release_1_6.rst
F18   release sign-off (69781c3)              +39.0      0            +10.9    --         0 routing, 0    9,903 um2             14_release_1_6.rst
W1    wide, routing stopped (d2da78f)         +18.8      0            +10.0    124        709 router      9,639 um2, 53.1%      15_release_1_7.rst
W2    wide, sign-off unrecorded (8b133a7)     +37.3      0            +10.4    41         0 routing, 0    10,026 um2, 53.1%     15_release_1_7.rst
W2b   wide, IR trial, VSS parity reversed     --         --           --       --         --              53.1%                 15_release_1_7.rst
W3    wide, 60 ps tree (bd5ab66)              +30.0      0            +11.5    19         0 router        10,026 um2, 53.1%     15_release_1_7.rst
F19   release sign-off (239a29d)              +37.9      0            +11.2    19         0 routing, 0    10,026 um2            15_release_1_7.rst
D1    512, placement in the plan's box        --         --           --       --         --              10,250 um2, 51.9%     16_release_1_8.rst
D2    512, placement, frozen box (61c894c)    +33.6      0            +18.4    0.0994     --              52.9%                 16_release_1_8.rst
V1    rebuild of 1.5, 1.6, 1.7 (b99a29c)      --         --           --       --         --              digests equal         16_release_1_8.rst
D3    512, first route                        --         --           --       --         1,497 router    --                    16_release_1_8.rst
D4    512, pin access (3c52c01)               +38.8      0            +11.8    16         0 router        11,037 um2, 54.2%     16_release_1_8.rst
F20   512, full sign-off, 1.6 bench           +47.5      0            +11.2    16         0 routing, 0    11,037 um2            16_release_1_8.rst
M3    512, bench front run (eb4999c)          --         --           --       --         --              27 of 30 mutants      16_release_1_8.rst
F21   512, recorded sign-off (eb4999c)        +47.5      0            +11.2    16         0 routing, 0    11,037 um2            16_release_1_8.rst
N1    repairs, first layouts (b7f21e6)        +16.8      0            +10.6    --         0 router        9,898 um2 (L)         17_release_1_8_repairs.rst
N2    512, repairs, 77.02 mW (ba246d8)        +32.4      0            +10.0    --         0 routing, 0    11,061 um2            17_release_1_8_repairs.rst
F22   L and wide, recorded (31da240)          +24.8      0            +10.3    --         0 routing, 0    9,898, 10,037 um2     17_release_1_8_repairs.rst
F23   release run (247903b, 459c2df)          +24.8      0            +10.0    --         0 routing, 0    9,898 to 11,018 um2   17_release_1_8_repairs.rst
====  ======================================  =========  ===========  =======  =========  ==============  ====================  ===========================

