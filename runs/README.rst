Runs
====

Every run below is of the full RTL. Synthesis figures are the synthesis
estimate. Placement runs (p) give ``make place``: timing in func mode at
ss_100C_1v60 with ideal clocks and placement parasitics, and the report's global
route for the congestion estimate. Runs with a clock tree (r) give the timing
after the tree and its repair, at global route from r8 on (``make grt``), at
both corners with propagated clocks; hold is the worst hold or removal slack,
at the fast corner. From p10 on, "over capacity" counts the tracks beyond the
adjusted capacity of global routing and the worst gcell. Routed runs
(d) give the router's violations, and sign-off runs (so) the whole sign-off
run on a routed design (``runs/routing.rst``). The DRC column counts the
router's violations after detailed routing, with sign-off's drc check where
it was run. Runs f1 to f6 are placement and global route at the outline of
2142 x 1434 um (``make place grt``), and d5 and d6 their routed design, with
setup and hold from sign-off's slack check (``--only slack,electrical``);
``outline.rst`` records them. Cell area excludes the macros (1,331,930
um²), and for r runs is taken after global route. Runs p1 to r3 were at four
threads, later ones at four for placement and eight for the tree and routing.
Release 2.0 adds g runs (``make grt`` in a copy of the sources at four threads),
rb runs (release 1.4 rebuilt by ``make release-1.4 release-1.4-views``) and c runs
(``make clip-faults``). The mr run is the rehearsal of a metal-only change on
a copy of release 2.0 (``make rehearsal``), and sr runs are its sign-off runs
(``make rehearsal-signoff``); rs1 is ``make rehearsal-read-slack``. Run rp1 is ``make reset-paths``, the reset pins'
paths of release 2.0 and 1.4 as the timing views time them, and run sl1 is
``make spare-leaves``, each spare group's nearest ungated clock leaf. Release 2.1 (ECO 2) adds m runs (``make eco2``, the metal change on d25), q runs
(sign-off's checks on them with ``--only``), so19 (``make eco2-signoff``), so20
(``make signoff`` in a fresh clone, both releases), pt1
(``make eco2-paths``) and rf runs (``make restart-faults``). Runs h1 and h2 are trials of the 100 MHz grade
(``GRADE=100``, ``clk_core`` at 10.0 ns) on release 3.0's sources, h1 to global route and h2 routed from it, judged
by ``make path-classes`` in the run record "The 100 MHz grade on the present floorplan". Run n1 is ``make route`` on
release 3.0's sources at 90 MHz, rb3 is ``make release-2.1 release-2.1-views``, fn1 and fn2 are sign-off's function
checks at 11.111 and 10.0 ns, and so21 is ``make signoff`` on n1 (run record "Release 3.0's sources at 90 MHz"). Runs hs1, pw1 and pw2 are sign-off's
checks on h2 (run record "The 100 MHz grade on the present floorplan"), pw1 and pw2 its power at 10.0 and 11.111 ns. n2 is n1 again after the 8.0 ns bound, so22 ``make signoff`` in a
fresh clone on n2, bg1 every bench run at both core periods, ce2 ``make crossing-endpoints`` on n2, rf3 and rf4
``make restart-faults`` and c2 ``make clip-faults`` on release 3.0's sources; fn3 to fn5 repeat fn1 and fn2 on later
commits of the bench. n3a, n3 and n4 are ``make route`` after the stop and flag mends and the reset pins' removal
checks, sn3 sign-off's checks on n3 with ``--only``, so23 ``make signoff`` in a fresh clone on n4, and bg2 every bench
run at both periods (run record "Release 3.0's sources: the stop's reset, the flag clear and reset removal"). The tool's own lines behind these figures are kept in ``tools/logs``.

=====  ==================================  ==============  ========  ===============  ========  ==========  ===============  =============  ================
run    change                              stage reached   clk_core  worst other      TNS (ns)  hold        over capacity    cell area      DRC
                                                           WNS (ns)  clock WNS (ns)                         (of die, peak)   (um²)          (router, so)
=====  ==================================  ==============  ========  ===============  ========  ==========  ===============  =============  ================
s1     first synthesis                     synthesis       -1.09     clk_rx -3.71     n/a       n/a         n/a              643,638        n/a
s2     crossings bounded by name           synthesis       +0.26     met              n/a       n/a         n/a              624,409        n/a
s3     crossings unrelated in synthesis    synthesis       +0.15     met              n/a       n/a         n/a              601,909        n/a
p1     outline 2122 x 1414 um, AHB         detailed        +0.800    hclk -1.542      -9.861    not timed   66%, 3885%       not recorded    n/a
       registers in a 125 um north         placement
       channel
p2     AHB registers placed freely,        detailed        +0.725    met              0         not timed   19%, 2766%       not recorded    n/a
       north channel 60 um                 placement
p3     margin regions sized to their       detailed        +0.574    met              0         not timed   8%, 217%         not recorded    n/a
       units, density 0.50                 placement
p4     SRAM input drivers moved to their   detailed        +0.540    hclk +0.875      0         not timed   8%, 214%         819,708        n/a
       pins (current)                      placement
p5     core 58 um wider, transmit region   detailed        +0.577    hclk +0.809      0         not timed   9%, 212%         not recorded    n/a
       at 42% (reverted)                   placement
p6     transmit FIFO left out of the       global          n/a       n/a              n/a       not timed   n/a              n/a            n/a
       east region (reverted)              placement
r1     clock tree and global route of p4,  global route,   +0.06     met              0         +0.09 at    10%, 227%        not recorded    n/a
       stock settings                      failed                                               fast
r2     as r1, core 40 um taller, north     global route,   +0.406    met              0         not         12%, 235%        not recorded    n/a
       channel 100 um (reverted)           failed          (placed)                             recorded
r3     as r1, core 80 um taller, both      global route,   +0.251    met              0         not         10%, 236%        not recorded    n/a
       channels 100 um, transmit region    failed          (placed)                             recorded
       at 45% (reverted)
p7     scan chains end on flops with a     detailed        +0.753    hclk +0.907      0         not timed   9%, 230%         not recorded    n/a
       domain reset                        placement
p8     pin strips split by port            detailed        +0.491    hclk +0.794      0         not timed   9%, 228%         not recorded    n/a
                                           placement
p9     scan_en tree of clusters            detailed        +0.490    hclk +0.768      0         not timed   9%, 236%         not recorded    n/a
                                           placement
p10    transmit FIFO placed freely         detailed        -0.241    hclk +0.084      -0.401    not timed   11,784 tracks    819,725        n/a
                                           placement
p11    p10, core 1534 um tall              detailed        +0.278    hclk +0.818      0         not timed   4,666 tracks     817,695        n/a
                                           placement
p12    p11, partial blockages on the       detailed        n/a       n/a              n/a       n/a         n/a              n/a            n/a
       channels (reverted)                 placement,
                                           failed
p13    p11, soft blockages on the          detailed        +0.089    hclk +0.862      0         not timed   2,734 tracks     816,343        n/a
       channels                            placement
p14    p13, margin regions at band         detailed        n/a       n/a              n/a       n/a         n/a              n/a            n/a
       height, 20 um                       placement,
                                           failed
p15    p14, regions at least 40 um         detailed        +0.078    hclk +0.834      0         not timed   3,352 tracks     815,820        n/a
                                           placement
p16    p15, soft blockages on the whole    detailed        +0.695    hclk +0.913      0         not timed   615 tracks       814,314        n/a
       column gaps                         placement
p17    p16, data and select strips apart   detailed        +0.644    hclk +0.782      0         not timed   1,260 tracks     813,343        n/a
                                           placement
p18    p17, strips split at 40 um gaps     detailed        +0.589    hclk +0.544      0         not timed   1,179 tracks     815,916        n/a
                                           placement
r4     tree on every clock net, SRAM pins  clock tree      +1.155    hclk +0.330      0         +0.048      not routed       not recorded    n/a
       on leaves (reverted)
r5     trees from the pins, clk_pt trunk   clock tree      +1.163    hclk +1.093      0         +0.100      not routed       not recorded    n/a
r6     r5, SRAM pins left on the tree      clock tree      +1.473    hclk +1.202      0         +0.098      not routed       not recorded    n/a
r7     r6, clk_pt left as laid             clock tree      +1.260    hclk +0.981      0         +0.112      not routed       not recorded    n/a
r8     global route of r7                  global route    +0.637    hclk +0.613      0         not         2,787, 127%      not recorded    n/a
                                                                                                recorded
r9     pins within the band                global route    +0.616    hclk +0.731      0         +0.099      574, 114%        843,405        n/a
r10    core 1634 um tall                   global route    +1.024    hclk +0.800      0         +0.109      537, 108%        840,371        n/a
r11    r10, routability mode               global route    +0.646    hclk +0.796      0         +0.109      398, 106%        849,812        n/a
r12    r10, 80 um gaps, core 2162 wide     global route    +0.775    hclk +0.773      0         +0.101      304, 105%        832,170        n/a
r13    r12, routability mode               global route    +0.429    hclk +0.561      0         +0.115      116, 106%        835,252        n/a
r14    r13, core 1584 um tall              global route    +0.997    hclk +1.013      0         +0.106      698, 109%        853,019        n/a
r15    r13, core 1684 um tall              global route    +0.996    hclk +1.079      0         +0.108      308, 104%        851,257        n/a
r16    r13, adjustments seen by the        global route    +0.698    hclk +0.628      0         +0.113      412, 108%        839,789        n/a
       placer, density up to 0.7
r17    r13, soft blockages at gap mouths   global route    +0.686    hclk +0.649      0         +0.119      159, 105%        840,568        n/a
r18    r13, core 100 um wider              global route    +0.987    hclk +0.651      0         +0.100      321, 107%        853,850        n/a
r19    r13, another placement seed         global route    +0.498    hclk +1.066      0         +0.101      254, 105%        847,395        n/a
r20    r13, routability aim 85% (adopted)  global route    +0.770    hclk +0.741      0         +0.110      44, 99%          851,300        n/a
r21    r13, routability aim 70%            global route    +0.329    hclk +0.673      0         +0.104      2,912, 121%      867,089        n/a
r22    r13, routability aim 80%            global route    +0.564    hclk +0.592      0         +0.113      51, 100%         860,045        n/a
r23    r20, another placement seed         global route    +0.700    hclk +0.691      0         +0.101      52, 99%          846,622        n/a
r24    r20, west margin beside the rows    global route    +0.772    hclk +0.568      0         +0.110      2,461, 118%      864,852        n/a
       blocked
r25    r20, core 1684 um tall              global route    +0.805    hclk +0.813      0         +0.104      91, 103%         837,588        n/a
r26    r20, core 100 um wider              global route    +0.609    hclk +0.427      0         +0.100      51, 102%         844,752        n/a
r27    r20, tree leaves of 60 within 150   global route    +1.382    hclk +0.621      0         +0.101      41, 99%          842,846        n/a
       um, skew bound 0.4 ns (adopted)
s4     storage beside its readers,         synthesis       +0.03     met              n/a       n/a         n/a              535,438        n/a
       datapath clocks gated
s5     s4 with the units kept apart, for   synthesis       +0.002    met              n/a       n/a         n/a              536,347        n/a
       the cells of each unit
d1     first detailed route of r20         detailed route  n/a       n/a              n/a       n/a         56, 99%          not recorded   37
d2     SRAM keep-outs cut back, core       detailed route  n/a       n/a              n/a       n/a         56, 99%          not recorded   193
       straps cut back from the macros
d3     supply pins of the straps cut       detailed route  +0.795    not recorded     0         +0.098      56, 99%          not recorded   0
       back alike                                          (so1)                                (so1)
d4     d3 with the trees of r27            detailed route  +1.337    hclk +0.867      0         +0.092      41, 99%          808,569        0, sign-off so2
                                                                                                (so2)                                       drc: 0
f1     core 2122 x 1414 um, gaps 80 and    global route    +1.032    hclk +0.643      0         +0.092      1,809, 135%      847,778        n/a
       60 um, channels 40 um (s3)
f2     f1, FIFO storage with its           global route    +1.046    hclk +0.361      0         +0.099      2,620, 116%      840,184        n/a
       readers, spans over the east
       margin
f3     f2, gaps 60 and 80 um, spans        global route    +0.980    hclk +0.674      0         +0.101      1,254, 106%      844,681        n/a
       off the band's height
f4     f3 with the RTL of s4, density      global route    +1.042    hclk +0.367      0         +0.099      1,419, 107%      786,605        n/a
       0.50 (adopted)
f5     f4, regions for the two stores      global route,   +0.154    hclk -0.211      -0.394    not         16,613 tracks    not recorded   n/a
       (reverted)                          failed          (placed)  (placed)                   recorded    (placed)
f6     f4, density 0.56 (reverted)         global route    +0.593    hclk +0.249      0         +0.100      2,795, 117%      776,063        n/a
d5     detailed route of f4                detailed route  +0.479    met              0         +0.083      1,419, 107%      787,524        0
                                                           (so-d5)                              (so-d5)
d6     d5 with the ECO stage (clock        ECO, routed     +0.478    met              0         +0.102      n/a              792,601        0, sign-off
       drivers sized up, hold repair)                      (so-d6)                              (so-d6)                                     so-d6b drc: 0
so4    make signoff on d6, both rebuilt    sign-off        +0.478    met              0         +0.102      n/a              766,790        0, sign-off
       byte for byte in a fresh build                                                                                                       drc: 0
so5    make signoff on d6 of commit        sign-off        +0.478    met              0         +0.102      n/a              766,790        0, sign-off
       d9ac85b, on a new machine                                                                                                            drc: 0
d8     f4's placement with the own         detailed route  +0.576    met              0         +0.080      1,316, 106%      804,390        0
       clk_core tree, balanced                             (so-d8)                              (so-d8)
       (``clock-trees.rst``)
d9     d8 with the ECO stage (tree         ECO, routed     +0.571    met              0         +0.101      n/a              811,736        0, sign-off
       balanced again, clock drivers                       (so7)                                (so7)                                       so7 drc: 0
       strengthened, hold repair)
so6    make signoff on d8 after the ECO    sign-off,       +0.575    met              0         +0.104      n/a              785,480        0, sign-off
       stage without its clock-driver      failed (clock                                                                                    drc: 0
       step                                slew, record)
so7    make signoff on d9, figures         sign-off        +0.571    met              0         +0.101      n/a              785,925        0, sign-off
       recorded (commit e498ae4)                                                                                                            drc: 0
so8    make signoff on d9 (commit          sign-off        +0.571    met              0         +0.101      n/a              785,925        0, sign-off
       0c82235), record compared                                                                                                            drc: 0
f7     outline 2120 x 1380 um derived      global route    -0.081    hclk +0.449      n/a       +0.098      3,906 tracks     n/a            n/a
       from s4, gaps 60 and 80 um
f8     f7, core 1361 um tall (500 rows)    global route    +0.518    hclk +0.338      n/a       +0.101      3,142 tracks     n/a            n/a
f9     f8, first gap 70 um                 global route    +0.387    hclk +0.281      n/a       +0.101      2,482 tracks     n/a            n/a
f10    f9, west margin 124 um              global route,   n/a       n/a              n/a       n/a         4,991 tracks     n/a            n/a
                                           failed
f11    f9, second gap 90 um (beams         global route    +0.692    hclk +0.385      n/a       n/a         3,857 tracks     n/a            n/a
       overlap)
f12    f9, north channel 30.6 um           global route    +1.057    hclk +0.210      0         +0.094      3,494 tracks     n/a            n/a
       (adopted)
k1 to  trials of the core clock tree on    global route    n/a       n/a              n/a       n/a         2,594 to 2,933   n/a            n/a
k22    f9's and d11's placement (``make                                                                     tracks
       tree-trial``)
d10    f9 routed, tree balanced by its     ECO             +0.562    met              0         +0.080      2,723 tracks     789,238        8 (router)
       structure                                           (so-d10)
d11    d10, met4 straps clear of the       ECO             +0.589    met              0         +0.067      2,583 tracks     789,475        0 (router)
       macro rails
d12    d11, channels grouped apart         ECO             +0.667    met              0         +0.086      2,638 tracks     788,386        0 (router)
d13    d12 with power recovery (dropped)   ECO             +0.061    met              0         +0.084      2,752 tracks     785,968        0 (router)
d14    d12, lean delay cells, windows 0.4  ECO             +0.625    met              0         +0.092      2,839 tracks     792,091        0 (router)
       and 0.45 ns
d15    d14, gate copies beyond 150 um      ECO             +0.456    met              0         +0.076      2,615 tracks     784,940        0 (router)
d16    d15, copies beyond 250 um           ECO             +0.501    met              0         +0.085      2,965 tracks     781,825        0 (router)
d17    d15, no gate copies                 ECO             +0.820    met              0         +0.087      2,589 tracks     787,363        0 (router)
d18    d15, leaves of 24 within 200 um     ECO             +0.569    met              0         +0.086      2,781 tracks     786,871        0 (router)
d19    f12 routed with d15's tree, ECO     ECO             +0.499    met              0         +0.091      3,494 tracks     n/a            0 (router)
       window 0.3 ns
so9    make signoff on d19, figures        sign-off        +0.498    met              0         +0.072      n/a              761,417        0, sign-off drc:
       recorded; clock-tree check missed                                                                                                    0
       (skew 0.602 ns)
d20    d19, ECO balancing at the gates     ECO             +0.499    met              0         +0.091      3,494 tracks     785,965        0 (router)
       and leaves                                          (so-d19)
so10   make signoff on d20, figures        sign-off        +0.492    met              0         +0.101      n/a              762,376        0, sign-off drc:
       recorded; failed electrical (2                                                                                                       0
       SRAM pins' slew)
d21    d20, design-rule repair after the   ECO             +0.499    met              0         +0.091      3,494 tracks     n/a            0 (router)
       ECO's hold repair                                   (so-d19)
so11   make signoff on d21, stopped after  sign-off        n/a       n/a              n/a       n/a         n/a              n/a            n/a
       electrical failed again
d22    d21, hold buffers before macro      ECO             +0.499    met              0         +0.091      3,494 tracks     n/a            0 (router)
       pins made buf_2                                     (so-d19)
so12   make signoff on d22, figures        sign-off        +0.493    met              0         +0.101      n/a              762,444        0, sign-off drc:
       recorded                                                                                                                             0
d22    make route again for release 1.3:   ECO             +0.499    met              0         +0.091      3,494 tracks     n/a            0 (router)
       the same database, byte for byte                    (so-d19)
       (the GDS apart from its dates)
so13   make signoff on the rebuilt d22,    sign-off        +0.493    met              0         +0.101      n/a              762,444        0, sign-off drc:
       figures recorded                                                                                                                     0
so14   make signoff for release 1.4: d22   sign-off        +0.493    met              0         +0.101      n/a              762,444        0, sign-off drc:
       rebuilt, figures of so13                                                                                                             0
e1     ECO 1 on d22's final database       ECO             +0.056    met              0         +0.091      n/a              764,341        0 (router)
       (make eco1)                                         (se1)                                  (se1)
se1    sign-off of e1 (make signoff)       sign-off        +0.056    met              0         +0.091      n/a              764,341        8 (ct.1_b)
e2     ECO 1 again, registers named as     ECO             +0.056    met              0         +0.091      n/a              764,341        0 (router)
       the frozen ones, contact blockage                   (se2)                                  (se2)
       over sdfstp's SET_B
se2    make eco1-signoff on e2, figures    sign-off        +0.056    met              0         +0.091      n/a              764,341        0, sign-off drc:
       recorded                                                                                                                             0
s5     release 2.0: ECO 1 folded,          synthesis       n/a       n/a              n/a       n/a         n/a              n/a            n/a
       revision ties
rb2    release 1.4 rebuilt from its        ECO             +0.499    met              0         +0.091      3,494 tracks     n/a            0 (router);
       commit (d22, e2; rb1 the same)                                                                                                       views identical
g1     release 2.0 in release 1.4's flow   global route    +0.147    hclk +0.311      0         +0.094      758 tracks       n/a            n/a
g2     g1, stores in a band region         placement,      n/a       n/a              n/a       n/a         n/a              n/a            n/a
                                           failed
g3     g1, gap blockages to the core edge  global route    +1.200    hclk +0.328      0         +0.077      1,228 tracks     n/a            n/a
d23    spares, scan order by leaf (g4)     ECO             +0.665    met              0         +0.101      1,939 tracks     774,180        0 (router)
so15   make signoff on d23                 sign-off,       +0.757    met              0         +0.092      n/a              774,180        n/a
                                           failed
g5     g4, routability target 0.80         global route    +0.409    hclk +0.441      0         +0.089      1,960 tracks     n/a            n/a
g6     g4, density 0.55                    global route    +0.824    hclk +0.368      0         +0.096      1,116 tracks     n/a            n/a
g7     g4, one site of padding             global route    +0.732    hclk +0.853      0         +0.072      2,178 tracks     n/a            n/a
d24    g6 routed, scan_out mended          ECO             +0.918    met              0         +0.084      1,094 tracks     779,322        0 (router)
so16   make signoff on d24, recorded       sign-off,       +0.731    met              0         +0.086      n/a              779,322        0, sign-off drc:
                                           failed                                                                                           0
d25    release 1.4's pins, density 0.50,   ECO             +0.837    met              0         +0.104      3,039 tracks     759,900        0 (router)
       ECO second round                                    (so17)                               (so17)
g8     d25 with density 0.55               global route    +0.832    hclk +0.356      0         +0.096      928 tracks       n/a            n/a
so17   make signoff on d25, recorded       sign-off        +0.837    met              0         +0.104      n/a              759,900        0, sign-off drc:
       (release 2.0)                                                                                                                        0
mr1    rehearsal: metal revision 1 on      metal change    +0.837    met              0         +0.104      n/a              759,900        0 (router)
       d25, ID bit 0 moved to HI                           (sr2)                                  (sr2)
sr1    make rehearsal-signoff on mr1       sign-off,       +0.837    met              0         +0.104      n/a              759,900        0, sign-off drc:
                                           failed                                                                                           0
sr2    sr1 again, recorded                 sign-off        +0.837    met              0         +0.104      n/a              759,900        0, sign-off drc:
                                                                                                                                            0
mr2    rehearsal: mr1 and CTRL bit 2       metal change    n/a       hclk -0.637      -0.637    +0.104      n/a              759,900        0 (router)
       from spare group 51                                           (sr3)            (sr3)     (sr3)
sr3    make rehearsal-signoff on mr2,      sign-off,       n/a       hclk -0.637      -0.637    +0.104      n/a              759,900        not run
       stopped during drc                  failed
mr3    rehearsal: mr1 and CTRL bit 7       metal change    n/a       hclk +0.236      0         +0.104      n/a              759,900        0 (router)
       from spare group 25                                           (sr4)            (sr4)     (sr4)
sr4    make rehearsal-signoff on mr3,      sign-off        n/a       hclk +0.236      0         +0.104      n/a              759,900        0, sign-off drc:
       recorded                                                                                                                             0
m1     ECO 2: count in groups 25 and 51,   metal change    n/a       hclk -0.233      -0.233    +0.104      n/a              759,900        0 (router)
       26 cells                                                      (q1)             (q1)      (q1)
q1     frozen, slack, electrical,          sign-off        n/a       hclk -0.233      -0.233    +0.104      n/a              759,900        not run
       clocks, equiv on m1                 subset, failed
m2     ECO 2: count in groups 51 and 44,   metal change    +0.836    met              0         +0.104      n/a              759,900        0 (router)
       buffers to group 25                                 (q2)                                 (q2)
q2     as q1 on m2                         sign-off        +0.836    met              0         +0.104      n/a              759,900        not run
                                           subset, failed
m3     ECO 2: count enable beside its      metal change    +0.836    met              0         +0.104      n/a              759,900        0 (router)
       loads in group 44                                   (so19)                               (so19)
q3     as q1 on m3                         sign-off        +0.836    met              0         +0.104      n/a              759,900        not run
                                           subset
q4     every check but those of the        sign-off        +0.836    met              0         +0.104      n/a              759,900        0, sign-off drc:
       bench on m3, before the tests'      subset, failed                                                                                   0
       patch
so19   make eco2-signoff on m3, recorded   sign-off        +0.836    met              0         +0.104      n/a              759,900        0, sign-off drc:
                                                                                                                                            0
so20   make signoff in a fresh clone of    sign-off of     +0.837,   met              0         +0.104      n/a              759,900        0, sign-off drc:
       593cad2: d25 and m3 rebuilt         2.0 and 2.1     +0.836                                                                           0
h1     100 MHz grade, core clock at        global route    +0.504    hclk +0.501      0         +0.095      2,899 tracks     793,774        n/a
       10.0 ns, present floorplan
h2     h1 routed, no ECO stage             routed          +0.566    hclk +0.670      0         +0.096      n/a              794,097        0 (router)
n1     release 3.0's sources at 90 MHz,    ECO             +0.690    hclk +0.549      0         +0.089      1,422 tracks     772,964        0 (router)
       present floorplan and flow
rb3    release 2.1 rebuilt from 58bc2e7,   views           +0.837    met              0         +0.104      3,039 tracks     759,900        0 (router)
       d25 and m3, views compared
fn1    lock, design, bench, coverage,      function        n/a       n/a              n/a       n/a         n/a              n/a            n/a
       mutants on 3.0's sources            checks
fn2    bench at 10.0 ns on the RTL         function        n/a       n/a              n/a       n/a         n/a              n/a            n/a
                                           checks
so21   make signoff on n1, recorded        sign-off        +0.817    hclk +0.526      0         +0.089      n/a              772,964        0, sign-off drc:
                                                                                                                                            0
hs1    slack, clocks and electrical of     sign-off        +0.706    hclk +0.577      0         +0.083      n/a              794,097        not run
       sign-off on h2 at 10.0 ns           subset, failed
n2     n1 with the 8.0 ns bound on words   ECO             +0.997    hclk +0.628      0         +0.108      2,154 tracks     768,221        0 (router)
       that clk_core launches
so22   make signoff in a fresh clone of    sign-off        +1.003    hclk +0.737      0         +0.091      n/a              768,221        0, sign-off drc:
       d892b4a, n2 rebuilt, recorded                                                                                                        0
bg1    every bench run at 11.111 and       bench           n/a       n/a              n/a       n/a         n/a              n/a            n/a
       10.0 ns, with restart_sweep
n3a    first layout of the stop and flag   ECO             +0.930    hclk +0.565      0         +0.069      n/a              n/a            0 (router)
       mends, not kept
n3     stop and flag mends, removal        ECO             +0.900    hclk +0.605      0         +0.084      1,349 tracks     n/a            0 (router)
       timed at the reset pins
sn3    sign-off's layout and timing        sign-off        +0.893    hclk +0.587      0         +0.098      n/a              767,093        0, sign-off drc:
       checks on n3                        subset, failed                                                                                   0
n4     n3 with a reason on the             ECO             +0.900    hclk +0.605      0         +0.084      1,349 tracks     767,093        0 (router)
       synchronizers' false path
so23   make signoff in a fresh clone of    sign-off        +0.893    hclk +0.587      0         +0.098      n/a              767,093        0, sign-off drc:
       e1c8f5b, n4 rebuilt, recorded                                                                                                        0
bg2    every bench run at 11.111 and       bench           n/a       n/a              n/a       n/a         n/a              n/a            n/a
       10.0 ns, bench of e1c8f5b
=====  ==================================  ==============  ========  ===============  ========  ==========  ===============  =============  ================

Checks seen to fail
-------------------

Each check that the flow adds was run once on a bad input and failed, as it
must. The tools' lines are in ``tools/logs/checks.txt``.

==========================================  =====================================================
check and bad input                         result
==========================================  =====================================================
placed-design check, ``dly0`` mirrored      refused: read-data edge faces away from the band
(``make check-floorplan-selftest``)         (and its pins then lie far from their drivers)
equivalence, one ``nand2_1`` of the placed  not equivalent at ``sw0.ram`` pin ``din0[2]``,
netlist made a ``nor2_1``                   exit status 1
layout SDC with the ``tx_fifo.storage``     reading stops: the pattern matches nothing,
pattern misspelled                          exit status 1
placement report, ``dly0`` moved 300 um     ``FAIL macros sw0.ram and dly0.ram overlap``,
east onto ``sw0``                           which stops ``make ci-flow``
views check, abstract without               refused: ``scan_out[7]`` missing, ``VDD`` on met5,
``scan_out[7]`` and with ``VDD`` on met5,   the fast clock-to-output above the slow one at
func views of ss and ff swapped             all 143 outputs, and the test tops' port slacks
(``make views-selftest``)                   off the block's
placed-design check after the change to     refused as before: ``dly0.ram`` read-data edge,
two column gaps, ``dly0`` mirrored (d5's    17 address and 32 write data pins beyond their
placement)                                  bounds
floorplan, the transmit storage pattern     ``FLW-0931 no storage flop matches``, the
of s3 on the netlist of s4                  floorplan stops
congestion map, a report entry with an      ``entries found but none parsed``, exit status 1
unreadable capacity
clock-tree check: a macro clock pin and     refused: skew of ``clk_core`` at ``dly0.ram/clk1``,
the east pass-through stage delayed, no     ``clk_pt`` stages apart, the design missing, and
design, one clock net out of the SPEF       ``the SPEF annotates every clock net`` with one
(``make clock-tree-selftest``, so5)         clock driver without it
survivor check, ``scan_out[0]`` driven by   both runs differ at the ports while the bench
the core reset status                       passes them (sv3)
(``make survivor-selftest``)
placed-design check, a spare input off its  refused: every spare input on its group's tie net
tie (spare_00_nand2_1/A; make check-
floorplan-selftest)
placed-design check, revision bit 5 off     refused: eight revision tie cells, 1 fault
its tie (make check-floorplan-selftest)
placed-design check, spare group 00         refused: reach 210.0 um with 10 cells beyond; four
removed; a spare output on a net, a spare   MISS lines on the second layout
clock on hclk, a spare cell left PLACED
clock-tree check, spare_00_sdfxtp_1's       refused: 1 spare flop on a clock
clock moved onto clknet_leaf_0_hclk (d25)
scan shift check, the reordered netlist     refused: the flow reported other chain ends (first
given the stitch step's log                 and last flop now compared)
unit test of ahb_regs, RTL in which the     FAIL: 40 errors on each of four seeds
clear wins over the event
release compare, acc0 moved 0.46 um east    refused: macro acc0.ram, exit status 1
views comparison of release 1.4, one byte   DIFF murnau_csw.lef, not identical, exit status 1
of the abstract changed
unit test of ahb_regs of the rehearsal's    FAIL: read 410 gave 43535720, expected 43535721, on
copy, on release 2.0's RTL                  each of four seeds
four-state run of the rehearsal's copy, on  ``FAIL read ID 43535720, not 43535721``
release 2.0's final netlist
placed-design check of mr3's layout         four MISS lines: one chain flop beyond its count, 15
without the list of used spares             spare inputs off their tie, 5 spare outputs on a
                                            net, a spare flop on a chain and on a clock
net finder of release 2.1, given a STATUS    ``FAIL: not proved: status_word rdata6``, exit
decode qualified by CORE_RESET and bit 6's  status 1 (``make eco2-nets-selftest``)
joining point forced to the wrong value
unit test of ahb_regs on release 2.1's      106 errors, first "restart from 15 by STOP: read 25
copy, with a count that wraps at 15         of STATUS gave 00000005, expected RESTARTS 15"
the same, with a count that ``hresetn``     1,506 errors, first "read 408 gave 000000d8,
does not clear                              expected 00000018"
placed-design check of m3's layout without  four MISS lines: 5 chain flops beyond the count, 75
the list of used spares                     spare inputs off their tie, 31 spare outputs on a
                                            net, 5 spare flops on a chain and clocked
class report of a stage, a clock-gate       "FAIL  query clock gates (sky130_fd_sc_hd__dlclkp_*)
pattern that matches nothing, and the       matches nothing" and "FAIL  setup at slow: 5
reset pins without rst_core_n (make         endpoints in no class", exit status 1 (h1)
path-classes-selftest)
design description of a grade, a clock      "design_grade: clk_nope is not one clock of
that the design does not have               design.json", exit status 1
bench run ``restart_sweep``, on a copy      worst restart 34.995 us at 10.240 us into the input
whose core aligns one frame late after a    frame, above the bound of 24.399 us (35 us at 10.0 ns
restart                                     too); the ``restart`` run passed on it
bench run ``levels`` and the release        ``levels``: HOLD_HIGH 0, expected 1..3, at both
window, on copies whose core reset leaves   periods; ``resets``, ``rx_resets``, ``stopped_reset``:
the hold mark or doubles the reset stretch  CORE_RESET falls 874 ns after ``rst_rx_n``, expected
                                            320 to 710 ns (10.0 ns)
==========================================  =====================================================

Records
-------

The runs that decided something:

* ``eco2.rst``: m1 to m3, q1 to q4, so19, pt1, rf1 and rf2, release 2.1 made
  in the metal layers on d25 and signed off.
* ``first-synthesis.rst``: s1 to s3, the cell count against the plan, the
  outline and the clock gates; s4 and s5, the cells of each unit and the
  corrected plan.
* ``clock-gating.rst``: s4, why synthesis gated no bank of the core datapath,
  and the enables that it can gate.
* ``coefficient-bus.rst``: p1 and p2, why the AHB register file left the north
  channel.
* ``placement-density.rst``: p3 to p6, margin regions, placement density, SRAM
  input drivers and the congestion that is left.
* ``first-global-route.rst``: r1 to r3, the first clock trees and global routes.
* ``scan-chain-ends.rst``: p7, scan chains ending on flops with a domain
  reset, for the four-state check.
* ``channels-and-margins.rst``: p10 to p18 and r8 to r26, the floorplan that
  global routing could take.
* ``clock-trees.rst``: r4 to r7, t1 to t5 and r27, the project's own trees and
  the insertion delay of the routed trees; ct0 to ct6, ot1 to ot11, tr1 to tr3
  and d7t, the trials of the builder's settings and of own trees for
  ``clk_core`` on d6's placement (``make tree-trial``).
* ``routing.rst``: d1 to d4, detailed routing, the timing report that saw no
  wires, and the sign-off runs so1 (of d3) and so2 (of d4, SIGNOFF PASS);
  ``signoff-so2.txt`` holds excerpts of so2.
* ``signoff-so4.txt``: excerpts of so4, the whole sign-off run of d6 and the
  project's own checks after it (``make signoff SIGNOFF_FLAGS=--record``);
  ``signoff.csv`` holds its figures, which later runs are held to.
* ``signoff-so5.txt``: excerpts of so5, the whole sign-off run of d6 again on a
  new machine, and the clock-tree check and its selftest on so5's parasitics.
* ``handoff.rst``: the figures of the hand-off views of the routed design and
  of its sign-off run (d22 and so13 now), written by ``make handoff-report``.
* ``restart-run.rst``: b1 and b2, the bench's restart run under full load.
* ``release.rst``: the release run of sign-off.
* ``outline.rst``: f1 to f6, d5 and d6, the floorplan at the outline of 2142 x
  1434 um, the FIFO storage placed with its readers, the routed design and the
  ECO stage.
* ``outline-2120x1381.rst``: the outline derived from s4, f7 to f12, d10 and
  d11.
* ``clock-trees.rst``, section "A tree balanced by its structure": k1 to k22
  and d12 to d22, the core clock tree's power, and so9 to so12.
* ``mutant-survivors.rst``: b3, m1 and sv1 to sv3, the bench's additions for
  the two mutants that survived it at release 1.2, and the runs tried for a
  consequence of the second at the ports.
* ``signoff-so13.txt``: excerpts of so13, the sign-off run of release 1.3.
* ``hold-repair.rst``: the hold buffers of the ECO stage, its timing against
  sign-off's, its margin.
* ``constraints.rst``: the endpoints that the crossing bounds cover, and
  the excepted-endpoint figure.
* ``signoff-so12.txt``: excerpts of so12.
* ``eco1.rst``: ECO 1, the per-beam clip flags, its plan, the ECO stage, e1a to
  e1c, e1 and e2 and the sign-off runs se1 and se2; ``signoff-se2.txt`` holds
  excerpts of se2, and ``signoff-so14.txt`` of so14.
* ``respin-2.0.rst``: release 2.0, the base-layer respin: its plan, s5, rb1
  and rb2, g1 to g8, d23 to d25 and the sign-off runs so15 to so17, with the
  spare cells, the scan order, the overflow, the reset paths (rp1) and what
  failed;
  ``signoff-so17.txt`` holds excerpts of so17.
* ``metal-rehearsal.rst``: mr1 to mr3, sr1 to sr4 and rs1, metal revision 1
  of release 2.0 made in the metal layers alone on a copy, with a register bit
  of spare cells, and signed off with the base layers kept, and sl1, the
  spare groups' nearest ungated clock leaves; ``signoff-sr2.txt`` and
  ``signoff-sr4.txt`` hold excerpts of sr2 and sr4.
* ``baseline-3.0.rst``: release 3.0's sources at 90 MHz on the present
  floorplan: n1, rb3 (release 2.1 rebuilt from its commit), the function
  checks fn1 and fn2, so21, n2, ce2, so22, bg1, rf3, rf4 and c2, with
  ``signoff-so21.txt`` and ``signoff-so22.txt`` holding the sign-off runs'
  excerpts.
* ``stop-flags-removal.rst``: the mends of the stop sequence's reset and the
  flag clear, and the reset pins' removal checks: ut1, n3a, n3, sn3, n4, vc1,
  rp2, fb1, fb2, ob1, ob2, cv1, rb4, rb5, bg2 and so23, with
  ``signoff-so23.txt`` holding the sign-off run's excerpts.
* ``trial-100mhz.rst``: h1 and h2, the 100 MHz grade on the present
  floorplan, judged by path class against n1.
