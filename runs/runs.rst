Runs
====

One row per run that decided something. Slack is in ns at ss, 1.60 V, 100 C
with 5% OCV (hold also at ff, -40 C, 1.95 V). Placement figures use
estimated parasitics and ideal clocks; routed figures use parasitics
extracted with the kit's rules. Area is standard-cell area in um2, and
placed cells are the standard cells without fill and taps. Runs 6 to 8 and
11 are scratch builds of the flow at that commit; the trials of run 15 are
top builds from one netlist to the clock tree stage, at placement figures
with the tree built. Run 17 rebuilds release 1.3's flow, run 18 is the first
build with the SRAM port registers, and runs 19a to 19l are the clock trials
of the spare and SRAM record, builds of the working tree on that commit with
the changes that the record's trial table gives (flow figures, not sign-off).
Run 21 is the rebuild of release 1.4 from its commit that the released top
starts from (three builds with the same DEF and GDS; figures of its clock
ECO stage). Run 22 is the all-layer build of release 1.5's RTL through
routing, timed by sign-off's ``slack`` and not released. Run 23 is the
release run of 1.5, whose top is run 21's with the metal-only fix, and run
24 the rehearsal fix on its routed partition (nine sign-off checks). Run 25
is the last clock trial of release 2.0 on a copy of one placed top (flow
figures), run 26 the sign-off run of f8aaba0, which passed at both levels
with 21,100 top cells, run 27 the release run of 2.0, runs 28a and 28b the
placement-density trials at 0.52 and 0.50 to their final stage, and run 29
the rehearsal fixes on the release layouts (sign-off checks named in the
record). Run 30 is a second ``make signoff`` of e1f963d from a clean clone on
another build machine, which wrote the same ``runs/signoff.csv``, with its
rehearsal fixes, and runs 31a to 31o the trial builds of the five further
clock designs of the record (``rules_tree``, ``regions_chain``,
``regions_hub``, ``regions_floor`` and ``rules_regions``, each at densities
0.55, 0.52 and 0.50), and 31p to 31x those of its three variants of
``rules_regions`` (ring threshold 0.10 ns, ``clkbuf_16`` alone, and then
pads rounded to the nearest), and 32a to 32c ``rules_regions`` with its
trees built on the platform's fitted values again; flow figures. Run 33 is
a whole ``make signoff`` of b9d9ba1, with the scan enable check, from a clean
clone. Run 34 is the gated partition's flow build, and runs 35a to 35e the
gated top's trials a to e of the clock gating record (flow figures; 35a ran
with release 2.0's route stage, 35e on a working tree with the partition RTL of
5837389 and release 2.0's top RTL and clock settings). Run 36 is the all-layer build of the
mended frame builder on a working tree of 06f9326 with the place stage of the
clock gating work, to its clock tree check, and 36b the same with release
2.0's place stage, which stopped at placement (flow figures). Run 37 is the
rebuild of release 2.0 from be98129 that release 2.1 starts from, runs 38a to
38c the three metal-only fixes of the slot release record (figures of the
fix stage's own timing), and run 39 the release run of 2.1, whose workload
power is taken over the sustained traffic.
Workload power is the power that the design controls
on the workload (``make power-groups``: the top's standard cells, the SRAMs
by their Liberty and four partitions), in mW, on the top's sign-off rows
where it was measured.

=== ======= ============= ============ ========= ========= ======= ========= ========= ======= ====== =================== ========
run commit  level         stage        setup WNS setup TNS hold ff overflow  DRC count area    placed record              workload
=== ======= ============= ============ ========= ========= ======= ========= ========= ======= ====== =================== ========
1   1d292f7 tsp_quadrant  placement    +0.383    0.000     \-      \-        \-        137020  \-     `first placement`_  \-
1   1d292f7 groundsel_tsp placement    +0.556    0.000     \-      \-        \-        349081  \-     `first placement`_  \-
2   5f9798e groundsel_tsp global route \-        \-        \-      180 edges \-        \-      \-     `first routing`_    \-
3   03fa03c tsp_quadrant  final        +0.568    0.000     +0.121  0         0         147449  \-     `first routing`_    \-
3   03fa03c groundsel_tsp final        +0.345    0.000     +0.141  0         0         373751  \-     `first routing`_    \-
4   62d37de tsp_quadrant  sign-off     +0.586    0.000     +0.117  0         0         141760  11897  `first sign-off`_   \-
4   05bf7e3 groundsel_tsp sign-off     +0.731    0.000     +0.119  0         2         370503  28117  `first sign-off`_   \-
5   c62149b groundsel_tsp final        +0.538    0.000     +0.131  0         0         373322  \-     `first sign-off`_   \-
6   b1aaf94 tsp_quadrant  final        +0.560    0.000     +0.115  0         0         147196  \-     `npc padding`_      \-
7   1d7fdce groundsel_tsp final        +0.475    0.000     +0.124  0         0         \-      \-     `clock tree`_       \-
8   03a4b36 tsp_quadrant  final        +0.657    0.000     +0.113  0         0         147394  11802  `power grid`_       \-
8   03a4b36 groundsel_tsp final        +0.488    0.000     +0.122  0         0         367825  27678  `power grid`_       \-
9   b6f31a7 tsp_quadrant  sign-off     +0.861    0.000     +0.110  0         0         142354  11802  `closure sign-off`_ \-
9   b6f31a7 groundsel_tsp sign-off     +0.701    0.000     +0.120  0         5         308373  27678  `closure sign-off`_ \-
10  eedbf6c tsp_quadrant  sign-off     +0.861    0.000     +0.110  0         0         142354  11802  `closure sign-off`_ \-
10  eedbf6c groundsel_tsp sign-off     +0.630    0.000     +0.093  0         0         310314  27710  `closure sign-off`_ \-
11  b004c62 groundsel_tsp final        +0.609    0.000     +0.105  0         0         366868  27362  `clock slew`_       \-
12  79bc5e1 groundsel_tsp final        +0.608    0.000     +0.099  0         0         366891  27362  `clock slew`_       \-
12  79bc5e1 tsp_quadrant  sign-off     +0.861    0.000     +0.110  0         0         142354  11802  `clock slew`_       \-
12  79bc5e1 groundsel_tsp sign-off     +0.780    0.000     +0.098  0         0         307439  27362  `clock slew`_       \-
13  b467761 tsp_quadrant  sign-off     +0.861    0.000     +0.110  0         0         142354  11802  `bench inputs`_     \-
13  b467761 groundsel_tsp sign-off     +0.780    0.000     +0.098  0         0         307439  27362  `bench inputs`_     \-
14  aaa444e tsp_quadrant  sign-off     +0.861    0.000     +0.110  0         0         142354  11802  `power and area`_   \-
14  aaa444e groundsel_tsp sign-off     +0.780    0.000     +0.098  0         0         307439  27362  `power and area`_   76.33
15  da12b48 groundsel_tsp CTS trial 0  +0.535    \-        +0.139  \-        \-        \-      27290  `power and area`_   \-
15  da12b48 groundsel_tsp CTS trial 1  +0.441    \-        +0.146  \-        \-        \-      26319  `power and area`_   \-
15  da12b48 groundsel_tsp CTS trial 2  +0.199    \-        +0.143  \-        \-        \-      20006  `power and area`_   \-
15  da12b48 groundsel_tsp CTS trial 3  +0.241    \-        +0.141  \-        \-        \-      19180  `power and area`_   \-
16  1ee0d42 tsp_quadrant  sign-off     +0.769    0.000     +0.116  0         0         141821  11798  `power and area`_   \-
16  1ee0d42 groundsel_tsp sign-off     +0.660    0.000     +0.113  0         0         256779  19714  `power and area`_   53.93
17  bebec90 groundsel_tsp final        +0.600    0.000     +0.119  0         0         316231  19714  `spares`_           \-
18  7f81eba groundsel_tsp final        +0.787    0.000     +0.098  0         0         323489  20392  `spares`_           \-
19a 7f81eba groundsel_tsp final        +0.860    0.000     +0.079  0         0         335070  21409  `spares`_           \-
19b 7f81eba groundsel_tsp final        +0.277    0.000     +0.118  0         0         327146  21078  `spares`_           \-
19c 7f81eba groundsel_tsp final        +0.727    0.000     +0.115  0         0         333504  21219  `spares`_           \-
19d 7f81eba groundsel_tsp final        +0.670    0.000     +0.120  0         0         332608  21618  `spares`_           \-
19e 7f81eba groundsel_tsp final        +0.581    0.000     +0.092  0         0         330123  21317  `spares`_           \-
19f 7f81eba groundsel_tsp final        +0.448    0.000     +0.049  0         0         333645  21299  `spares`_           \-
19g 7f81eba groundsel_tsp final        +0.642    0.000     +0.104  0         0         328979  21310  `spares`_           \-
19h 246ace8 groundsel_tsp final        +0.422    0.000     +0.031  0         0         327914  21070  `spares`_           \-
19i 246ace8 groundsel_tsp final        +0.871    0.000     +0.112  0         0         333492  21108  `spares`_           \-
19j 246ace8 groundsel_tsp final        +0.628    0.000     +0.112  0         0         334799  21369  `spares`_           \-
19k 246ace8 groundsel_tsp final        +0.659    0.000     +0.080  0         0         333859  21132  `spares`_           \-
19l 246ace8 groundsel_tsp final        +0.714    0.000     +0.099  0         0         334696  21192  `spares`_           \-
20  1159d5f tsp_quadrant  sign-off     +0.749    0.000     +0.128  0         0         144584  12120  `spares`_           \-
20  1159d5f groundsel_tsp sign-off     +0.865    0.000     +0.117  0         0         275244  21192  `spares`_           55.01
21  57ef734 groundsel_tsp final        +0.714    0.000     +0.099  0         0         334696  21192  `close delay`_      \-
22  0aca4da groundsel_tsp route        +0.573    0.000     +0.085  0         0         266078  20879  `close delay`_      \-
23  f62b758 tsp_quadrant  sign-off     +0.749    0.000     +0.128  0         0         144584  12120  `close delay`_      \-
23  f62b758 groundsel_tsp sign-off     +0.865    0.000     +0.117  0         0         275244  21192  `close delay`_      55.01
24  f62b758 tsp_quadrant  ECO sign-off +0.749    0.000     +0.128  0         0         144584  12120  `close delay`_      \-
25  f8aaba0 groundsel_tsp route        +0.532    0.000     +0.065  0         0         334191  21000  `release 2.0`_      \-
26  f8aaba0 tsp_quadrant  sign-off     +0.597    0.000     +0.129  0         0         144640  12140  `release 2.0`_      \-
26  f8aaba0 groundsel_tsp sign-off     +0.616    0.000     +0.090  0         0         275840  21100  `release 2.0`_      \-
27  e1f963d tsp_quadrant  sign-off     +0.597    0.000     +0.129  0         0         144640  12140  `release 2.0`_      \-
27  e1f963d groundsel_tsp sign-off     +0.616    0.000     +0.090  0         0         274738  21000  `release 2.0`_      54.57
28a f8aaba0 groundsel_tsp final        +0.681    0.000     +0.110  0         0         330446  21438  `release 2.0`_      \-
28b f8aaba0 groundsel_tsp final        +0.656    0.000     +0.108  0         0         329481  21288  `release 2.0`_      \-
29  e1f963d tsp_quadrant  ECO sign-off \-        \-        \-      0         0         \-       12140  `release 2.0`_      \-
29  e1f963d groundsel_tsp ECO sign-off +0.616    0.000     +0.090  0         \-        \-       21000  `release 2.0`_      \-
30  e1f963d tsp_quadrant  sign-off     +0.597    0.000     +0.129  0         0         144640  12140  `release 2.0`_      \-
30  e1f963d groundsel_tsp sign-off     +0.616    0.000     +0.090  0         0         274738  21000  `release 2.0`_      54.57
30  e1f963d tsp_quadrant  ECO sign-off +0.597    0.000     +0.128  0         0         \-      12140  `release 2.0`_      \-
30  e1f963d groundsel_tsp ECO sign-off +0.616    0.000     +0.090  0         \-        \-      21000  `release 2.0`_      \-
31a e1f963d groundsel_tsp final        +0.404    0.000     +0.114  0         \-        332264  21101  `release 2.0`_      \-
31b e1f963d groundsel_tsp final        +0.708    0.000     +0.091  0         \-        339185  21285  `release 2.0`_      \-
31c e1f963d groundsel_tsp final        +0.583    0.000     +0.073  0         \-        330904  21108  `release 2.0`_      \-
31d e1f963d groundsel_tsp final        +0.549    0.000     +0.090  0         \-        334598  21004  `release 2.0`_      \-
31e e1f963d groundsel_tsp final        +0.595    0.000     +0.092  0         \-        331234  20812  `release 2.0`_      \-
31f e1f963d groundsel_tsp final        +0.640    0.000     +0.106  0         \-        328988  21228  `release 2.0`_      \-
31g e1f963d groundsel_tsp global route \-        \-        \-      1 edge    \-        \-      \-     `release 2.0`_      \-
31h e1f963d groundsel_tsp final        +0.349    0.000     +0.119  0         \-        327793  20766  `release 2.0`_      \-
31i e1f963d groundsel_tsp final        +0.503    0.000     +0.094  0         \-        332239  20979  `release 2.0`_      \-
31j e1f963d groundsel_tsp final        +0.785    0.000     +0.108  0         \-        335837  21352  `release 2.0`_      \-
31k e1f963d groundsel_tsp final        +0.646    0.000     +0.084  0         \-        333525  20794  `release 2.0`_      \-
31l e1f963d groundsel_tsp global route \-        \-        \-      1 edge    \-        \-      \-     `release 2.0`_      \-
31m e1f963d groundsel_tsp final        +0.596    0.000     +0.140  0         \-        335641  21217  `release 2.0`_      \-
31n e1f963d groundsel_tsp final        +0.525    0.000     +0.116  0         \-        332514  21596  `release 2.0`_      \-
31o e1f963d groundsel_tsp final        +0.513    0.000     +0.109  0         \-        330053  21439  `release 2.0`_      \-
31p e1f963d groundsel_tsp final        +0.628    0.000     +0.131  0         \-        335529  21209  `release 2.0`_      \-
31q e1f963d groundsel_tsp final        +0.686    0.000     +0.117  0         \-        332687  21665  `release 2.0`_      \-
31r e1f963d groundsel_tsp final        +0.513    0.000     +0.109  0         \-        330053  21439  `release 2.0`_      \-
31s e1f963d groundsel_tsp final        +0.656    0.000     +0.135  0         \-        337623  21093  `release 2.0`_      \-
31t e1f963d groundsel_tsp final        +0.800    0.000     +0.123  0         \-        336688  21044  `release 2.0`_      \-
31u e1f963d groundsel_tsp final        +0.547    0.000     +0.131  0         \-        334299  21469  `release 2.0`_      \-
31v e1f963d groundsel_tsp final        +0.803    0.000     +0.136  0         \-        335264  21245  `release 2.0`_      \-
31w e1f963d groundsel_tsp final        +0.673    0.000     +0.120  0         \-        335452  20828  `release 2.0`_      \-
31x e1f963d groundsel_tsp final        +0.619    0.000     +0.125  0         \-        333811  20832  `release 2.0`_      \-
32a e1f963d groundsel_tsp final        +0.632    0.000     +0.108  0         \-        334045  21068  `release 2.0`_      \-
32b e1f963d groundsel_tsp final        +0.819    0.000     +0.111  0         \-        332150  21016  `release 2.0`_      \-
32c e1f963d groundsel_tsp global route \-        \-        \-      1 edge    \-        \-      \-     `release 2.0`_      \-
33  b9d9ba1 tsp_quadrant  sign-off     +0.597    0.000     +0.129  0         0         144640  12140  `release 2.0`_      \-
33  b9d9ba1 groundsel_tsp sign-off     +0.616    0.000     +0.090  0         0         274738  21000  `release 2.0`_      54.57
34  6af456c tsp_quadrant  final        +0.537    0.000     +0.135  0         \-        145897  12052  `clock gating`_     \-
35a ee05660 groundsel_tsp global route \-        \-        \-      1 edge    \-        \-      20495  `clock gating`_     \-
35b 0967768 groundsel_tsp final        \-        \-        \-      0         \-        \-      \-     `clock gating`_     \-
35c da9c2e1 groundsel_tsp final        \-        \-        \-      0         \-        \-      \-     `clock gating`_     \-
35d 37c249e groundsel_tsp global route \-        \-        \-      2 edges   \-        \-      19922  `clock gating`_     \-
35e \-      groundsel_tsp final        +0.047    0.000     +0.087  0         \-        338785  21336  `clock gating`_     \-
36  \-      groundsel_tsp final        \-        \-        \-      0         \-        \-      \-     `slot release`_     \-
36b \-      groundsel_tsp placement    \-        \-        \-      \-        \-        \-      \-     `slot release`_     \-
37  be98129 tsp_quadrant  final        +0.401    0.000     +0.129  0         0         144640  12140  `slot release`_     \-
37  be98129 groundsel_tsp final        \-        \-        \-      0         0         274738  21000  `slot release`_     \-
38a \-      groundsel_tsp ECO          -2.031    \-        +0.116  0         0         274738  21000  `slot release`_     \-
38b 468d13e groundsel_tsp ECO          +0.532    0.000     +0.116  0         0         274738  21000  `slot release`_     \-
38c c19e076 groundsel_tsp ECO          +0.531    0.000     +0.116  0         0         274738  21000  `slot release`_     \-
39  bfd09c2 tsp_quadrant  sign-off     +0.597    0.000     +0.129  0         0         144640  12140  `slot release`_     \-
39  bfd09c2 groundsel_tsp sign-off     +0.609    0.000     +0.090  0         0         274738  21000  `slot release`_     89.07
=== ======= ============= ============ ========= ========= ======= ========= ========= ======= ====== =================== ========

.. _first placement: 01_first_placement.rst
.. _first routing: 02_first_routing.rst
.. _first sign-off: 03_first_signoff.rst
.. _npc padding: 04_npc_padding.rst
.. _clock tree: 05_clock_tree.rst
.. _power grid: 06_power_grid.rst
.. _closure sign-off: 07_closure_signoff.rst
.. _clock slew: 08_clock_slew.rst
.. _bench inputs: 09_bench_inputs.rst
.. _power and area: 10_power_area.rst
.. _spares: 11_spares_sram_inputs.rst
.. _close delay: 12_close_delay_eco.rst
.. _release 2.0: 13_release_2_0.rst
.. _clock gating: 14_clock_gating.rst
.. _slot release: 15_slot_release.rst
