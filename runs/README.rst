.. ============================================================================
.. README.rst            Runs of the ganga_eq layout flow
.. ============================================================================

==============
Ganga-EQ runs
==============

1 Layout runs
=============

Each run was made with ``make`` at full size on the RTL that it names, and
reached global placement with scan chains and design repair. Table 1 gives
its figures at that stage. Setup slack is the worst of the four modes at the
slow corner with ideal clocks, 5% derates and 0.21 ns of uncertainty, and
hold slack is the worst at the fast corner. Overflow is that of a global
route of the placement, in tracks over the adjusted capacity, and every
overflowing edge still had free tracks. Cell area is that of the standard
cells after repair, without the 621,969 um2 of the ten macros. No run was
routed, so no DRC count exists yet.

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
===  ======================  =========  ========  ========  =========  ================  ===  ===============  ===============

Runs 1, 2 and 6 read the RTL as it stood in the checkout, where units were
still being edited, so their RTL is not exactly a commit. Run 3 repaired with
full logic restructuring, only to compare its proof time with run 4. Hold
slack is negative in every run at macro data inputs, whose hold time the
ideal clocks of placement cannot cover. It is left to the clock tree stage.

2 Records
=========

Each run that decided something has a record, named in the last column of
Table 1: First placement (run 1), Equivalence (runs 2 to 4) and Placement
(runs 5 to 7). The folder also holds the records Lane count at first
synthesis and State-cache protocol model runs.
