.. ============================================================================
.. README.rst            Runs of the ganga_eq layout flow
.. ============================================================================

==============
Ganga-EQ runs
==============

1 Layout runs
=============

Each run was made with ``make`` at full size on the RTL that it names. Runs
1 to 7 reached global placement with scan chains and design repair, and runs
8 to 21 were routed to GDS. From run 22 the RTL is that of commit 007db77 in
the grade named, runs marked global stopped at the route stage's global
route, and the overflow column gives the tracks over capacity after the
first and the last global route of the run. Runs 33, 37, 39 and 40 were stopped or repeated
another run's stages and are left out. Runs 45 to 47 built the same layouts
from the same stage keys, and their figures are those of the sign-off of run
47 (run 45 had no DRC run). Runs 48 to 55 took the clock-gated RTL through
the flow, runs 48 to 54 from the working tree of the change before its
arrays were packed. Runs 51, 52 and 54 ended at the tree stage and are in
"Clock gating" alone, and runs 48 to 53 give the flow's own timing, and TNS was not recorded for the two
runs with negative slack at global route. Runs 58 to 62 give the flow's own
timing after the ECO stage, or at global route where the route gate stopped
them. Run 64 gives the flow's own timing after the ECO stage, and runs 65
and 66 are clean-checkout sign-offs, of which the six-lane cell area of run
65 is rounded to the four figures that its log gives. Runs 67 and 68 built
the working tree of the spare cells with the RTL of release 1.3 and give the
flow's own timing after the ECO stage, but for the six-lane sign-off of run
68. Run 69 is a clean-checkout run whose four-lane sign-off passed and whose
clock-tree check failed, with the flow's own timing of the same layout as
run 68, run 70 the clean-checkout sign-off of release 1.4, and run 71 the same
clean-checkout sign-off of commit 6c8a0d6 on a replaced machine. Run 72 is
the metal change of release 1.5 in the working tree, four layouts of each
grade on the release 1.4 databases, whose last layouts are those of run 73,
and gives the flow's own timing after the change's stage. Run 73 is the
clean-checkout sign-off of release 1.5, with the changed layouts' sign-off
figures. The change routes its changed nets alone, and the overflow of that
route was not recorded. Runs 81 to 83 are the ring-hold change of release
1.8, each signed off from the working tree at the commit given on its
release 1.5 or 1.6 layout, with the sign-off's figures. Runs 84 to 87 are
trials of the tree-stage lockup latches and the rail via stacks in working
trees of their own, with the flow's own timing after the ECO stage. Runs
88 to 90 are clean-checkout builds of release 1.9, of which 88 and 89 gave
the flow's own timing and failed sign-off items that the next run mended,
and 90 is the release sign-off with its figures. Run 91 is the layouts
of release 1.10 from the working tree, with the flow's own timing after
the ECO stage, run 92 is its clean-checkout sign-off, and run 93 a trial
of the tree stage on the six-lane part. Runs 94 and 96 are clean-checkout
builds of release 1.11 that stopped on a global route overflow, a slew
limit and a split synchronizer pair, run 95 the working-tree trials of
their remedies, and run 97 the release sign-off. Table 1 gives the figures of each run at its last
stage. Setup slack is the worst of the four modes at the slow corner with 5%
derates and 0.21 ns of uncertainty, and hold slack is the worst at the fast
corner. Placed runs are timed with ideal clocks, routed runs after the ECO
stage on the flow's extracted wires (run 8 by its sign-off), at nominal RC up
to run 15 and on the corner parasitics of sign-off from run 16. Overflow is
that of the first global route, in tracks over the adjusted capacity, and
every overflowing edge still had free tracks. From run 16 every global route
of a run, the first and the incremental ones, ended with no overflow. Cell area is that of the standard
cells after repair, without the 621,969 um2 of the ten macros. DRC counts the
markers of the kit's deck in a sign-off.

Table 1. Layout runs

===  ======================  =========  ========  ========  =========  ================  ===  ===============  ===============
Run  RTL                     Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow          DRC  Cell area (um2)  Record
===  ======================  =========  ========  ========  =========  ================  ===  ===============  ===============
1    checkout after af5aa7f  placement  +0.429    0.000     -0.245     56 on 54 edges    --   1,150,048        First placement
2    checkout after af5aa7f  placement  +0.434    0.000     -0.213     184 on 135 edges  --   1,150,797        Equivalence
3    4bc680c                 placement  +0.665    0.000     -0.235     57 on 55 edges    --   1,040,779        Equivalence
4    4bc680c                 placement  +0.337    0.000     -0.244     101 on 95 edges   --   1,048,873        Equivalence
5    4bc680c                 placement  +0.585    0.000     -0.229     254 on 223 edges  --   1,045,161        Placement
6    checkout after 3423b94  placement  +0.163    0.000     -0.241     201 on 182 edges  --   1,048,402        Placement
7    e4cff6c                 placement  +0.512    0.000     -0.243     86 on 78 edges    --   1,045,384        Placement
8    766994b                 routed     -2.228    -163.3    -0.003     15 on 13 edges    8    1,084,363        Routing
9    checkout after 766994b  routed     +0.403    0.000     +0.114     7 on 6 edges      --   1,077,084        Routing
10   b98c0a2                 routed     +0.329    0.000     +0.129     10 on 9 edges     --   1,105,944        Routing
11   b98c0a2                 routed     +0.329    0.000     +0.129     10 on 9 edges     0    1,105,944        Routing
12   b98c0a2                 routed     +0.329    0.000     +0.129     10 on 9 edges     0    1,105,944        Routing
13   b98c0a2                 routed     +0.329    0.000     +0.129     10 on 9 edges     0    1,105,944        Routing
14   b98c0a2                 routed     +0.329    0.000     +0.129     10 on 9 edges     0    1,105,944        Routing
15   b98c0a2                 routed     +0.167    0.000     +0.133     5 on 5 edges      0    1,086,698        Routing
16   b98c0a2                 routed     +0.239    0.000     +0.084     0                 --   1,095,491        Closure
17   b98c0a2                 routed     +0.231    0.000     +0.124     0                 --   1,096,035        Closure
18   b98c0a2                 routed     +0.231    0.000     +0.124     0                 --   1,096,035        Closure
19   b98c0a2                 routed     +0.226    0.000     +0.127     0                 0    1,095,952        Closure
20   b98c0a2                 routed     +0.226    0.000     +0.127     0                 0    1,095,952        Closure
21   b98c0a2                 routed     +0.226    0.000     +0.127     0                 0    1,095,952        Release 1.0
22   007db77, six lanes      routed     +0.125    0.000     +0.096     7 first, 0 last   --   1,207,701        Six-lane layout
23   007db77, six lanes      global     -0.186    --        +0.100     6 first, 20 last  --   1,215,969        Six-lane layout
24   007db77, six lanes      global     +0.052    0.000     +0.100     4 first, 4 last   --   1,200,425        Six-lane layout
25   007db77, six lanes      global     +0.232    0.000     +0.100     22 first, 8 last  --   1,215,738        Six-lane layout
26   007db77, six lanes      global     +0.232    0.000     +0.100     22 first, 8 last  --   1,215,738        Six-lane layout
27   007db77, six lanes      global     +0.277    0.000     +0.100     4 first, 16 last  --   1,214,006        Six-lane layout
28   007db77, six lanes      global     +0.277    0.000     +0.100     4 first, 3 last   --   1,214,006        Six-lane layout
29   007db77, six lanes      routed     +0.231    0.000     +0.124     1 first, 0 last   0    1,203,060        Six-lane layout
30   007db77, four lanes     global     +0.069    0.000     +0.100     0 first, 1 last   --   1,099,317        Six-lane layout
31   007db77, four lanes     global     +0.223    0.000     +0.100     0 first, 0 last   --   1,092,640        Six-lane layout
32   007db77, six lanes      global     +0.078    0.000     +0.100     2 first, 2 last   --   1,199,391        Six-lane layout
34   007db77, six lanes      global     -0.064    --        +0.100     1 first, 1 last   --   1,201,963        Six-lane layout
35   007db77, four lanes     routed     +0.352    0.000     +0.100     0 first, 0 last   --   1,099,825        Six-lane layout
36   007db77, six lanes      routed     +0.210    0.000     +0.125     1 first, 1 last   --   1,201,963        Six-lane layout
38   007db77, four lanes     global     --        --        --         0 first, 0 last   --   1,097,332        Six-lane layout
41   007db77, six lanes      global     +0.142    0.000     +0.100     2 first, 2 last   --   1,201,343        Six-lane layout
42   007db77, four lanes     global     +0.127    0.000     +0.100     0 first, 2 last   --   1,094,633        Six-lane layout
43   007db77, four lanes     routed     +0.262    0.000     +0.121     0 first, 2 last   0    1,097,785        Release 1.1
43   007db77, six lanes      routed     +0.270    0.000     +0.130     2 first, 2 last   0    1,204,499        Release 1.1
44   007db77, four lanes     routed     +0.262    0.000     +0.121     0 first, 2 last   0    1,097,785        Release 1.1
44   007db77, six lanes      routed     +0.098    0.000     +0.108     1 first, 1 last   0    1,201,164        Release 1.1
45   007db77, four lanes     routed     +0.367    0.000     +0.121     0 first, 0 last   --   1,098,782        Rail vias
45   007db77, six lanes      routed     +0.269    0.000     +0.121     0 first, 0 last   --   1,209,858        Rail vias
46   007db77, four lanes     routed     +0.367    0.000     +0.121     0 first, 0 last   0    1,098,782        Release 1.1
46   007db77, six lanes      routed     +0.269    0.000     +0.121     0 first, 0 last   0    1,209,858        Release 1.1
47   007db77, four lanes     routed     +0.367    0.000     +0.121     0 first, 0 last   0    1,098,782        Release 1.1
47   007db77, six lanes      routed     +0.269    0.000     +0.121     0 first, 0 last   0    1,209,858        Release 1.1
48   gated, four lanes       routed     +0.059    --        +0.109     0 first, 0 last   --   --               Clock gating
49   gated, four lanes       routed     +0.110    --        +0.019     0 first, 0 last   --   --               Clock gating
50   gated, six lanes        global     -0.261    --        --         0 first, 0 last   --   --               Clock gating
53   gated, six lanes        global     -0.341    --        --         0 first, 0 last   --   --               Clock gating
55   78002ab, four lanes     routed     +0.246    0.000     +0.124     0 first, 0 last   2    1,068,696        Clock gating
56   2787147, four lanes     routed     +0.246    0.000     +0.124     0 first, 0 last   0    --               Clock gating
57   2787147, four lanes     routed     +0.246    0.000     +0.124     0 first, 0 last   0    1,068,696        Clock gating
58   constraint, six lanes   global     +0.159    --        --         1 first, 1 last   --   --               Clock gating
59   constraint, six lanes   routed     +0.467    0.000     +0.116     0 first, 0 last   0    1,193,741        Clock gating
59   constraint, four lanes  routed     +0.197    0.000     +0.121     0 first, 0 last   --   --               Clock gating
60   1d7a06e, six lanes      global     -0.154    -0.726    -0.510     0 first, 0 last   --   --               Clock gating
60   1d7a06e, four lanes     routed     +0.079    0.000     +0.098     0 first, 0 last   --   --               Clock gating
61   b5d027e, six lanes      routed     +0.507    0.000     +0.101     0 first, 0 last   --   --               Clock gating
61   b5d027e, four lanes     routed     +0.479    0.000     +0.114     0 first, 0 last   --   --               Clock gating
62   de9e3e8, six lanes      routed     +0.160    0.000     +0.115     0 first, 0 last   --   --               Clock gating
62   de9e3e8, four lanes     routed     +0.434    0.000     +0.116     0 first, 0 last   --   --               Clock gating
63   de9e3e8, four lanes     routed     +0.434    0.000     +0.116     0 first, 0 last   0    1,094,325        Release 1.2
63   de9e3e8, six lanes      routed     +0.159    0.000     +0.115     0 first, 0 last   0    1,219,527        Release 1.2
64   ae69b6a, six lanes      routed     +0.096    0.000     +0.012     0 first, 0 last   --   --               Release 1.3
64   ae69b6a, four lanes     routed     +0.533    0.000     +0.005     0 first, 0 last   --   --               Release 1.3
65   855334c, four lanes     routed     +0.530    0.000     +0.117     0 first, 0 last   0    1,025,637        Release 1.3
65   855334c, six lanes      routed     +0.087    0.000     +0.117     0 first, 0 last   0    1,135,700        Release 1.3
66   db48161, four lanes     routed     +0.530    0.000     +0.117     0 first, 0 last   0    1,025,637        Release 1.3
66   db48161, six lanes      routed     +0.271    0.000     +0.117     0 first, 0 last   0    1,136,497        Release 1.3
67   spares, four lanes      routed     +0.442    0.000     +0.116     0 first, 0 last   --   --               Spare cells
67   spares, six lanes       routed     +0.438    0.000     +0.115     0 first, 0 last   --   --               Spare cells
68   spares, four lanes      routed     +0.177    0.000     +0.116     0 first, 0 last   --   --               Spare cells
68   spares, six lanes       routed     +0.312    0.000     +0.116     0 first, 0 last   0    1,146,372        Spare cells
69   9972348, four lanes     routed     +0.177    0.000     +0.116     0 first, 0 last   0    --               Spare cells
70   01f5173, four lanes     routed     +0.175    0.000     +0.116     0 first, 0 last   0    1,037,704        Release 1.4
70   01f5173, six lanes      routed     +0.312    0.000     +0.116     0 first, 0 last   0    1,146,372        Release 1.4
71   6c8a0d6, four lanes     routed     +0.175    0.000     +0.116     0 first, 0 last   0    1,037,704        Release 1.4
71   6c8a0d6, six lanes      routed     +0.312    0.000     +0.116     0 first, 0 last   0    1,146,372        Release 1.4
72   eco patch, four lanes   changed    +0.177    0.000     +0.116     --                --   1,037,704        Release 1.5
72   eco patch, six lanes    changed    +0.312    0.000     +0.116     --                --   1,146,372        Release 1.5
73   2ab3b24, four lanes     changed    +0.176    0.000     +0.116     --                0    1,037,704        Release 1.5
73   2ab3b24, six lanes      changed    +0.313    0.000     +0.116     --                0    1,146,372        Release 1.5
74   ddc93ac, eight lanes    global     +0.410    0.000     +0.100     1 first, 1 last   --   1,248,677        Release 1.6
75   ddc93ac, eight lanes    global     +0.240    0.000     +0.100     1 first, 1 last   --   1,238,212        Release 1.6
76   ddc93ac, eight lanes    global     +0.177    0.000     +0.101     0 first, 1 last   --   1,236,297        Release 1.6
77   ddc93ac, eight lanes    routed     +0.341    0.000     +0.115     0 first, 0 last   0    1,254,409        Release 1.6
78   5ad4ee3, eight lanes    routed     +0.342    0.000     +0.115     0 first, 0 last   0    1,254,409        Release 1.6
79   cfe20c5, four lanes     changed    +0.176    0.000     +0.116     --                0    1,037,704        Release 1.6
79   cfe20c5, six lanes      changed    +0.313    0.000     +0.116     --                0    1,146,372        Release 1.6
79   cfe20c5, eight lanes    routed     +0.342    0.000     +0.115     0 first, 0 last   0    1,254,425        Release 1.6
80   8a9abc6, four lanes     changed    +0.176    0.000     +0.116     --                0    1,037,704        Release 1.7
80   8a9abc6, six lanes      changed    +0.313    0.000     +0.116     --                0    1,146,372        Release 1.7
80   8a9abc6, eight lanes    routed     +0.342    0.000     +0.115     0 first, 0 last   0    1,254,425        Release 1.7
81   aec988b, six lanes      changed    +0.313    0.000     +0.116     --                0    1,146,372        Release 1.8
82   7e5aea3, four lanes     changed    +0.176    0.000     +0.116     --                0    1,037,704        Release 1.8
83   5a03e80, eight lanes    changed    +0.342    0.000     +0.115     --                0    1,254,409        Release 1.8
84   8c4e3de, eight lanes    routed     +0.140    0.000     +0.117     0 first, 0 last   --   1,242,642        Grid at the
                                                                                                                 training load
85   8c4e3de, eight lanes    routed     +0.396    0.000     +0.115     0 first, 0 last   --   1,278,905        Grid at the
                                                                                                                 training load
86   8c4e3de, eight lanes    routed     +0.391    0.000     +0.117     0 first, 0 last   --   1,274,616        Grid at the
                                                                                                                 training load
87   60eb615, six lanes      routed     +0.303    0.000     +0.116     0 first, 0 last   --   1,204,841        Grid at the
                                                                                                                 training load
88   00fa104, four lanes     routed     +0.101    0.000     +0.113     0 first, 0 last   --   1,119,722        Release 1.9
88   00fa104, six lanes      routed     +0.303    0.000     +0.116     0 first, 0 last   --   1,204,841        Release 1.9
88   00fa104, eight lanes    routed     +0.392    0.000     +0.098     0 first, 0 last   --   1,311,232        Release 1.9
89   e7aac0f, four lanes     routed     +0.061    0.000     +0.101     0 first, 0 last   --   1,105,568        Release 1.9
89   e7aac0f, six lanes      routed     +0.155    0.000     +0.117     0 first, 0 last   --   1,196,330        Release 1.9
89   e7aac0f, eight lanes    routed     +0.415    0.000     +0.106     0 first, 0 last   --   1,309,419        Release 1.9
90   f83bd4c, four lanes     routed     +0.058    0.000     +0.115     0 first, 0 last   0    1,112,372        Release 1.9
90   f83bd4c, six lanes      routed     +0.157    0.000     +0.117     0 first, 0 last   0    1,203,649        Release 1.9
90   f83bd4c, eight lanes    routed     +0.415    0.000     +0.106     0 first, 0 last   0    1,317,276        Release 1.9
91   working tree, four      routed     +0.325    0.000     +0.116     0 first, 0 last   --   1,122,482        Release 1.10
     lanes
91   working tree, six       routed     +0.389    0.000     +0.109     0 first, 0 last   --   1,208,742        Release 1.10
     lanes
91   working tree, eight     global     -0.122    -0.233    +0.234     0 first, 0 last   --   1,289,073        Release 1.10
     lanes                   route
91   4af58fc, eight lanes    routed     +0.205    0.000     +0.112     0 first, 0 last   --   1,294,775        Release 1.10
92   4af58fc, four lanes     routed     +0.327    0.000     +0.116     0 first, 0 last   0    1,122,482        Release 1.10
92   4af58fc, six lanes      routed     +0.389    0.000     +0.108     0 first, 0 last   0    1,208,742        Release 1.10
92   4af58fc, eight lanes    routed     +0.206    0.000     +0.112     0 first, 0 last   0    1,294,775        Release 1.10
93   working tree, six       routed     +0.389    0.000     +0.109     0 first, 0 last   --   1,208,742        Release 1.10
     lanes
94   6bc62e4, four lanes     global     +0.173    0.000     +0.100     1 first, 1 last   --   1,116,257        Release 1.11
94   6bc62e4, six lanes      global     +0.079    0.000     +0.101     1 first, 1 last   --   1,192,514        Release 1.11
94   6bc62e4, eight lanes    routed     +0.397    0.000     +0.114     0 first, 0 last   --   1,306,881        Release 1.11
95   working tree, four      global     +0.233    0.000     +0.100     0 first, 0 last   --   1,107,912        Release 1.11
     lanes
95   working tree, six       global     +0.061    0.000     +0.102     0 first, 0 last   --   1,190,830        Release 1.11
     lanes
95   working tree, eight     routed     +0.397    0.000     +0.114     0 first, 0 last   --   1,306,907        Release 1.11
     lanes
96   39ca1d2, four lanes     routed     +0.383    0.000     +0.115     0 first, 0 last   0    1,118,113        Release 1.11
97   2e1e07e, four lanes     routed     +0.189    0.000     +0.115     0 first, 0 last   0    1,117,327        Release 1.11
97   2e1e07e, six lanes      routed     +0.179    0.000     +0.115     0 first, 0 last   0    1,198,749        Release 1.11
97   2e1e07e, eight lanes    routed     +0.398    0.000     +0.114     0 first, 0 last   0    1,306,907        Release 1.11
===  ======================  =========  ========  ========  =========  ================  ===  ===============  ===============

Runs 1, 2, 6 and 9 read the RTL as it stood in the checkout, where units
were still being edited, so their RTL is not exactly a commit. Run 3 repaired with
full logic restructuring, only to compare its proof time with run 4. Hold
slack is negative in every placed run at macro data inputs, whose hold time
the ideal clocks of placement cannot cover. The clock tree and hold repair
met it in runs 9 to 15.

2 Records
=========

Each run that decided something has a record, named in the last column of
Table 1: First placement (run 1), Equivalence (runs 2 to 4), Placement (runs 5
to 7), Routing and sign-off (runs 8 to 15), Closure to margin (runs 16 to
20), Six-lane layout (runs 22 to 42), Release 1.1 (runs 43, 44, 46 and 47),
Rail vias and the overflow (run 45), Clock gating (runs 48 to 62),
Release 1.2 (run 63), Release 1.3 (runs 64 to 66), Spare cells (runs 67
to 69), Release 1.4 (runs 70 and 71), Release 1.5 (runs 72 and 73) and
Release 1.6 (runs 74 to 79), Release 1.7 (run 80), Release 1.8 (runs 81
to 83), Grid at the training load (runs 84 to 87), Release 1.9 (runs 88
to 90), Release 1.10 (runs 91 to 93) and Release 1.11 (runs 94 to 97), beside Grade register mutants, Eight-lane
function sign-off, Reset held from time zero, Power in every mode,
Capture budget and Save of a quiet run at the ports. The
folder also holds the records Lane count at first synthesis, State-cache
protocol model runs, Mutation survivors, Retimed lane registers, Hand-off
views, Final-netlist simulations and Release 1.0.

3 Sign-off of a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit 26bc102 beside the
locked limits, so that the lock check compared them too, and was followed by
``signoff run signoff/ganga_eq.toml --release`` (run 21, "Release 1.0"). It
rebuilt the layout of run 20 from the same stage keys and reported::

    read views: 14 read, 0 failed, details in build/read_views/read_views.txt
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ganga_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: 6 passed, 0 failed

The release run gave the same verdict, with the kit's extra DRC rules left
out as at every release of over 10,000 cells.

For the two grades, ``make signoff`` ran in a fresh clone of commit 1235e0e
(run 44), followed by a ``--release`` run and a DRC run with the kit's extra
rules for each grade ("Release 1.1"). Both grades gave SIGNOFF PASS with the
own checks six of six, and their abstracts were equal. Release 1.1 itself is
commit ccf936f, built the same way in run 47 after the rail vias had been
thinned to clear the last overflow.

For release 1.2, ``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone
of commit de9e3e8 (run 63). Both grades gave SIGNOFF PASS with the own checks
six of six and equal abstracts. Commit 4c643cf adds the recorded figures and
no build input, and the ``--release`` runs and the DRC runs with the kit's
extra rules passed on that build at 4c643cf ("Release 1.2").

For release 1.3, ``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone
of commit 855334c (run 65), where the six-lane grade failed the crossing
check on a scan chain that ended on a ``ring_clk`` flop, and after the
stitching fix in a fresh clone of commit db48161 (run 66). Both grades of
run 66 gave SIGNOFF PASS with the own checks six of six and equal abstracts
("Release 1.3").

Release 1.8 has no clean-checkout run yet. Its changed parts were signed
off from the working tree (runs 81 to 83), and ``make signoff`` does not
yet build them ("Release 1.8").

For release 1.9, ``make signoff SIGNOFF_ARGS="--record -j 12"`` built every
part from RTL in a fresh clone. Run 88 (commit f8ecba5) failed the six-lane
crossing and electrical items and the four-lane hand-off's read-back, run
89 (commit e7aac0f) failed the four-lane crossing item, and run 90 (commit
f83bd4c) gave SIGNOFF PASS at every part with the own checks eight of eight
("Release 1.9").

For release 1.10 the same command built every part from RTL in a fresh
clone of commit 4af58fc (run 92). Every part gave SIGNOFF PASS, and the
own checks passed eight of eight in ``lanes4`` and ``lanes8`` and seven of
eight in ``lanes6``, whose clock insertion in the test modes is 3.038 ns
("Release 1.10").

For release 1.11 the same command built every part from RTL in a fresh
clone. Run 94 (commit 6bc62e4) stopped the four- and six-lane layouts on a
global route overflow and failed the eight-lane electrical item, run 96
(commit 39ca1d2) signed off ``lanes4`` but failed its own floorplan check,
and run 97 (commit 2e1e07e) gave SIGNOFF PASS at every part with the own
checks eight of eight ("Release 1.11").

4 RTL freeze
============

The RTL is frozen at commit b98c0a2. From there an RTL change needs a reason
from a report, a review or a failing test. Table 2 gives the figures of the
frozen RTL at ``LANES`` = 4.

Table 2. Frozen RTL

==============================  ==============================
Figure                          Value
==============================  ==============================
Synthesized cells               61,115
Synthesized cell area           879,599 um2 (core sized for 878,337)
Core at 53%, 1.3:1              1,918.56 x 1,474.20 um
Die                             1,938.72 x 1,496.88 um
Line and branch coverage        98.7% and 96.3%
==============================  ==============================
