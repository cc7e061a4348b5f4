026 Area recovery
=================

Release 2.0's final layouts held 1,331,813 um2 (base) and 1,333,693 um2
(ECO) of standard cells, 55.7% of the core with the SRAMs, against the
outline's 54.0%, which leaves 1,250,862 um2. This record gives where the
area was, what each lever was worth on a layout before it was taken, and
the layouts that decided each step. Area is counted as the floorplan check
counts it (LEF outlines, fill left out) by ``make area-classes``; timing is
the flow's own at 7.5 ns (slow corner for setup, fast for hold, nominal
extraction at each corner's capacitance) unless a sign-off run is named.
Release 2.0's layouts were built again from d2c40b7 by ``make release-2-0``,
and their final DEFs are the recorded ones byte for byte.

Where the area was
------------------

By class, from ``make area-classes`` on release 2.0's final netlists (the
ECO column differs in hold cells and port buffers only):

==============================  ======  =========  ======  =========
class                           base               ECO
------------------------------  -----------------  -----------------
\                               cells   um2        cells   um2
==============================  ======  =========  ======  =========
scan flops                      9,594   610,243    9,594   610,243
synthesized logic               46,597  483,155    46,597  483,155
clock gates                     42      1,296      42      1,296
repair rebuffering              13,515  100,024    13,515  99,993
fan-out and load-slew repair    3,134   27,321     3,141   27,370
hold repair                     3,073   25,021     3,329   26,889
clock tree                      1,964   35,564     1,964   35,564
spares                          1,575   24,554     1,575   24,554
ties at SRAM pins               1,716   12,454     1,716   12,454
ties at register resets         1,312   9,522      1,312   9,522
port buffers                    254     2,655      254     2,647
antenna diodes                  1       5          1       5
standard cells                  82,777  1,331,813  83,040  1,333,693
==============================  ======  =========  ======  =========

The script's own table for the base (``make area-classes
AREA_NETLIST=build/release_2_0/src/build/rfe/6_final.v
AREA_REFERENCE=build/release_2_0/src/build/rfe/3_pdn.def``), whose total is
the floorplan check's to 0.1 um2::

    netlist build/release_2_0/src/build/rfe/6_final.v
    class                              cells          um2   share  resized  resize um2
    scan flops                          9594     610242.6  45.82%      546      +976.1
    flops without scan                     0          0.0   0.00%        0        +0.0
    synthesized logic                  46597     483154.8  36.28%     1174     +3445.5
    clock gates                           42       1295.5   0.10%        0        +0.0
    repair rebuffering                 13515     100024.2   7.51%        0        +0.0
    fan-out and load-slew repair        3134      27321.2   2.05%        0        +0.0
    gate copies of repair                  0          0.0   0.00%        0        +0.0
    hold repair                         3073      25020.6   1.88%        0        +0.0
    clock tree                          1964      35564.1   2.67%        0        +0.0
    spares                              1575      24554.3   1.84%        0        +0.0
    ties at SRAM pins                   1716      12454.0   0.94%        0        +0.0
    ties at register resets             1312       9522.0   0.71%        0        +0.0
    ties, other                            0          0.0   0.00%        0        +0.0
    port buffers                         254       2654.5   0.20%        0        +0.0
    antenna diodes                         1          5.4   0.00%        0        +0.0
    taps                                   0          0.0   0.00%        0        +0.0
    standard cells                     82777    1331813.1

By unit, the C2 decoder held 272,000 um2 of scan flops and 249,000 um2 of
logic, and C1 95,000 and 141,000. IHP's cell set has no tap cells. Repair
resized 1,720 cells of the floorplan's netlist, for 4,400 um2.

``make repair-report`` follows every repair buffer back to the instance
output or port that drives its tree and times the driver at placement and
on the final layout. Of release 2.0's 127,445 um2 of repair buffers, 52,250
um2 sat on 4,502 nets of at most 8 loads whose driver had 1.0 ns of setup
slack or more at placement, and 41,811 um2 on 1,355 nets over the fan-out
limit with as much slack. The ``scan_en`` tree alone held 2,301 buffers
(16,232 um2). Nearly all of it was put in by the timed global placement,
whose trial repairs were kept (131,490 um2 in its log) before the detailed
placement's repair had its say. Buffers whose removal no timing asks for are therefore there for slew
and load, and the removal stage below shows how much of that holds once the
cells have settled.

The first table of ``make repair-report
REPAIR_LAYOUT=build/release_2_0/src/build/rfe``::

    buffered nets by load count and setup slack at the driver at placement (ns)
    loads                      slack            nets  buffers        um2
    up to the fan-out limit    below 0             2        4       43.5
    up to the fan-out limit    0 to 0.3            3        6       47.1
    up to the fan-out limit    0.3 to 0.6         24       33      244.7
    up to the fan-out limit    0.6 to 1.0        369      444     3174.2
    up to the fan-out limit    1.0 and more     4502     6335    52250.2
    up to the fan-out limit    none                4        5       38.2
    up to the fan-out limit    gone              161      359     3606.6
    over the fan-out limit     0.3 to 0.6          5       10       67.2
    over the fan-out limit     0.6 to 1.0         89      846     6935.9
    over the fan-out limit     1.0 and more     1355     5897    41811.1
    over the fan-out limit     none                1     2301    16231.6
    over the fan-out limit     gone               27      409     2995.0
    all                                         6542    16649   127445.3

Hold cells by endpoint class and cause (the cause of the worst hold path at
the first timed endpoint behind each cell):

=================  ==============  =====  ======
endpoint           cause           cells  um2
=================  ==============  =====  ======
scan input         clock skew      1,507  11,394
SRAM input         SRAM hold time  676    6,704
register D         clock skew      660    5,196
scan input         short path      112    818
register D         short path      67     489
logic, ports       untimed         51     529
=================  ==============  =====  ======

Every endpoint was repaired to 0.10 ns, the margin meant for the SRAM inputs.

Levers
------

Each lever was sized on a layout built by the flow to the final stage; the
rows are measured against the layout before it (runs below). Two layouts of
the same scripts differ by up to about 15,000 um2 when only the order of the
netlist changes (run e4 against release 2.0), so a lever under that size
was kept only with a cause in the reports behind it.

===================================================  ============  ===========
lever                                                base um2      taken
===================================================  ============  ===========
SRAM tie-off pins share tie cells (1,716 to 362)     -9,800        yes
hold aimed at 0.05 ns, SRAM inputs at 0.11 ns        -10,000       yes
placement keeps no trial repair (e1 against 2.0)    -10,600       yes
synthesis buffers rebuilt on placed nets (e9, e8)    -11,500       yes
placement density 0.62 to 0.72                       -7,200        yes
clock clusters driven by sg13g2_buf_2 (tree stage)  -11,200       yes
tree setup margin 0.6 to 0.3 ns                      +400          yes, for
                                                                   timing
buffer removal stage after the tree (e16, e14)       -4,300        yes
setup margin 0.2 ns on extracted wires               +200          yes, for
                                                                   timing
synthesis for area (synthesis), high effort         -700, +1,100  no
downsizing on spare slack (recover power)            -1,200        no
dropping constant and equal registers in synthesis   -10,100       no
layout levers together (e12, e14 against 2.0)        -49,800       
                                                     (ECO -51,400)
C2 restore copy removed (e13 against e12)            -30,000       yes
one C2 solver in place of two (synthesis)            -62,500       no
===================================================  ============  ===========

The layout levers do not add up, as each changes what the next one finds.
Together they left the base at 1,282,008 um2 and the ECO at 1,282,331,
31,146 and 31,469 um2 above the bound, so a structural cut was needed:

* Constant and equal registers. Synthesis without its keep policy drops 23
  registers and 10,100 um2, but the sign-off RTL check pairs registers by
  name, so this was not taken.
* C2 restore copy. Each of the 8 lanes held a 48-bit copy of its locator
  terms for the second sweep's restart (384 registers, 18,800 um2 at
  synthesis, 24,400 with scan). Without it the store must keep a group's
  solution until the first sweep ends, so the next group's solve waits 11
  cycles, 37 cycles a solved group against 32 reads. Taken.
* One C2 solver. It saves 62,500 um2 at synthesis, but a group then takes 50
  cycles, and sets that correct in 15 or 16 groups at a limit of 4 counted
  2,208 to 2,349 iteration cycles against 2,200. Not taken.
* A slower C2 sweep saves no registers, and removing the store makes a group
  take 55 to 71 cycles; neither was built.

Before the cut was taken it was run on the bench case all_groups (four sets
with corrections in all 16 C2 groups at an iteration limit of 4, written by
model/gen_cases.py): ITER_CYCLES at most 1,559 before and 2,019 after, of
2,200. The whole case runs 116 cycles longer; the count rises by more
because the next C1 pass starts earlier and the count's window moves with
it. On the locked bench in Verilator the largest counts moved from 1,563 to
1,967 (fusion), 1,565 to 1,945 (decode) and 1,606 to 1,651 (limits), and
the workload stayed at 1,563. The C2 unit bench's pass without writes ended
54 cycles after its last read against its bound of 42, so the bound is now
56 (commit 36835e4). The four sets of the solver trial, run on the cut,
stayed at 1,458 to 1,534.

The runs
--------

Each run started from release 2.0's scripts with the changes named, on top
of the run before unless said. Figures are final-stage figures of the flow.

=====  ===========================================================  ======  =========
run    change                                                       setup   cell area
                                                                    WNS ns  um2
=====  ===========================================================  ======  =========
2.0    release 2.0 rebuilt                                          +0.166  1,331,808
e1     placement keeps no trial repair                              +0.168  1,321,203
e2     synthesis for area                                           +0.193  1,323,182
e3     synthesis at high effort                                     +0.190  1,332,933
e4     SRAM ties shared, then split again by the placement's        +0.228  1,315,014
       repair (no lever: the netlist's order alone changed)
e5     ties shared and held, hold margins split, synthesis for      +0.061  1,299,586
       area
e6     e5 with placement keeping no trial repair                    +0.218  1,305,214
e7     e6 at placement density 0.72                                 +0.217  1,298,056
e8     e7, clusters on buf_2, first removal stage (with a setup     +0.086  1,293,130
       repair)
e9     e8 without synthesis for area, synthesis buffers taken out   +0.151  1,281,607
e10    e9 without the removal stage                                 +0.166  1,286,027
e11    e9 with the tree's setup margin at 0.3 ns                    +0.189  1,282,002
e12    e11 with the ECO (ECO 1,282,331)                             +0.189  1,282,002
e13    e12 with the C2 restore copy removed (ECO 1,252,088)         +0.152  1,252,083
e14    e12 with the SRAM hold target at 0.11 ns (ECO 1,282,516)     +0.162  1,282,478
e15    e13, removal stage without its setup repair, SRAM at         +0.099  1,244,653
       0.11 ns (ECO 1,245,074)
e16    e14 with that removal stage (ECO 1,278,359)                  +0.159  1,278,185
e17    e15 with a 0.2 ns setup margin on global routes and          +0.210  1,253,175
       extracted wires (ECO 1,253,812)
e18    e15 with the 0.2 ns margin on extracted wires alone          +0.196  1,244,836
       (ECO 1,245,221)
=====  ===========================================================  ======  =========

What each run showed:

* e4: the placement's repair gave every SRAM pin its own tie cell again
  ("Tie cells held too many pins or too much wire"). Shared tie nets and
  their cells are now held as dont_touch, and the repair leaves them.
* e5 and e8: synthesis for area and a setup repair inside the removal stage
  each cost setup margin (+0.061 and +0.086 ns). A setup repair on the
  placement's wires aims past its margin and took back 7,000 to 8,000 um2
  for 2 ps, so the stage repairs slew, load and hold alone.
* e9 against e8: synthesis's 2,727 buffers, kept once placement stopped
  keeping its own repairs, were taken out before placement, and repair
  buffered the placed nets with 11,500 um2 less.
* e11: the tree's margin of 0.6 ns assumed global routes reading 0.6 ns
  worse than the tree's estimate; they read 0.07 ns worse (e9: +0.200 on
  the tree, +0.129 on global routes). At 0.3 ns the area was the same and
  the final setup 0.04 ns better.
* e13: the cut took 30,000 um2 off both revisions and left the base 1,221
  um2 over the bound.
* e15: the removal stage without its setup repair took 9,469 um2 off at its
  stage (4,339 buffers removed, 33,142 um2 given back for slew), but the
  repairs on extracted wires lost setup margin to hold buffers (+0.127 to
  +0.099 ns). The miss shows on extracted wires only, so e18 repairs setup
  to 0.2 ns there, which cost 200 um2; e17, with the margin on global routes
  too, cost 8,500 um2.
* e14: the SRAM target of 0.11 ns against 0.12 ns changed the area by 476
  um2. SRAM hold cells stay at about 9,000 um2 against 6,700 in 2.0, whose
  SRAM target was 0.10 ns.

e18's base is release 2.1's base layout: the flow's scripts of commit
a2ed622 on the RTL of 36835e4, built again by ``make`` with the same final
DEF. Release 2.1's ECO also repairs setup to 0.2 ns in its repair round
(eco/repair.tcl, same commit), which gave 1,245,235 um2 and +0.204 ns
against e18's 1,245,221 um2 and +0.157 ns.

After
-----

Release 2.1's final netlists by class (``make area-classes``), against
release 2.0's base:

==============================  =========  =========  =========
class                           2.0 base   2.1 base   2.1 ECO
==============================  =========  =========  =========
scan flops                      610,243    584,975    584,975
synthesized logic               483,155    490,387    490,391
clock gates                     1,296      1,296      1,296
repair rebuffering, fan-out     127,345    88,289     88,648
and load-slew repair
hold repair                     25,021     14,978     15,000
clock tree                      35,564     25,091     25,091
spares                          24,554     24,554     24,554
ties at SRAM pins               12,454     2,627      2,627
ties at register resets         9,522      8,992      8,992
port buffers                    2,655      3,647      3,656
antenna diodes                  5          5          5
standard cells                  1,331,813  1,244,842  1,245,235
utilization                     55.66%     53.88%     53.89%
==============================  =========  =========  =========

Hold cells went from 3,073 to 1,544. By class on the 2.1 base: 821 at the
SRAM inputs (8,762 um2), 435 on scan inputs, 206 at register inputs and 82
behind logic. The repair buffers are 10,391 on 4,353 nets; the ``scan_en``
tree holds 1,897 of them (13,875 um2).

Not done
--------

* The removal stage downsizes nothing: ``repair_timing -recover_power`` on
  the tree's database saved 1,200 um2 and rebuilt 278 cones of logic.
* The SRAM inputs' hold cells grew by 2,000 um2 against release 2.0, since
  the SRAMs now aim at 0.11 ns to keep 0.10 ns after routing.
* The lever sizes are single layouts; no lever was measured over several
  placement draws.
