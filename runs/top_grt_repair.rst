Top: hold repair at global route, clock balance and long tree nets
===================================================================

1 Purpose
=========

In ``make signoff`` of commit 15fc71b the top's ECO stage met setup and
hold on the routed parasitics of its first detailed route (T40), and its
own detailed route took both back (T41: setup -21.5 ps, hold -39.2 ps at
the fast corner at sign-off) while it rerouted clock nets that the edit
had not touched. These runs look for a top whose first detailed route
comes close enough that the ECO stage has little to do. Each starts from
a database of that run (the tree database ``4_1_cts.odb`` or the placed
database ``3_2_place.odb``, T40), runs one or more top stages of commit
15fc71b with the change named, and is judged at global route. Four
threads each unless named; the make signoff of commit 15fc71b used twelve,
so their pin access and routes are not bit-for-bit those of T40.

2 What the spread is made of
============================

On T40's routed database before its ECO stage (extracted parasitics),
the top's 9,437 registers see core_clk between 418.6 and 485.3 ps at the
slow corner and between 267.2 and 323.8 ps at the fast corner, where the
tree stage had 28.2 ps of spread at the slow corner on placement
estimates. The worst hold paths are scan hops from the core registers
(clocked at about 252 ps at the fast corner) into serializer banks
(about 348 ps), and slice result words into the merge's pin-side
registers. Delay cells of the balance slow a branch less at the fast
corner than tree buffers do (a register behind three delay cells keeps
0.618 of its slow-corner arrival at the fast corner, one behind none
0.672). Inside the tree, a few level nets span most of the die from one
BUFx24: ``clknet_4_0_0_core_clk`` drives ten loads over 223 x 179 um
(203.1 ps of slew at its loads after the tree, 303 ps at global route,
466.8 um of its wire below M6 in T41's trunk report).

3 Runs
======

====  ==========================================  ========  ======  ======  =====
Run   Change (from T40's databases)               Overflow  Setup   Hold    Cells
====  ==========================================  ========  ======  ======  =====
T42   hold repair at global route, on the         0         -9.5    -34.5   58,655
      router's parasitics, both derate sets
T43   T42 and the tree's balance run again on     --        --      --      --
      the global route's parasitics (stopped)
T44   hold repair at global route on the          0         -42.4   -9.0    58,580
      router's parasitics written out as SPEF,
      fast corner's derates, every setup
      endpoint repaired with a 10 ps margin
T45   long tree nets given repeaters in the       0         -53.1   -19.0   59,097
      tree stage, then T44's global route
T46   T44 with a 60 ps setup margin kept by the   0         +0.3    -9.0    58,578
      hold repair
====  ==========================================  ========  ======  ======  =====

Setup is the worst slack at the slow corner with its derates and hold
the worst under both derate sets, in ps, at the end of the global route
stage. T40's global route had setup -8.5 ps, hold -41.4 ps and 57,215
cells.

T42 (76 minutes): the resizer found 1,597 hold endpoints and took the
hold TNS from -14,540 ps to -124.7 ps with 1,440 hold buffers (hold
buffers 3.2% of cell area); its repair ran about 35 minutes, where T31
and T32 had stopped it after 30 minutes without a pass. The endpoints it
left are slice 0's result words into the merge's pin-side registers
(-31.4 ps at the slow corner's derates, slice 0's clock pin at 109.9 ps
and the pin-side register's at 366.6 ps at the fast corner), which it
did not buffer. Setup stayed at T40's figure. T42 passed the route gate
and was routed in detail as T47 (below).

T43: the balance of the tree stage (delay cells in front of early
subtrees, on the slow corner's arrivals) was run again after the global
route, each of three passes routed incrementally before the next
measured. Its first trial stopped the tool (SIGFPE in the legaliser: a
buffer was inserted before the legaliser's first call had set up its
grid); with a legalisation first it added 24, 67 and 8 delay cells
towards a target of 515.0 ps, and the spread did not close: core_clk at
the slow corner went from 436.7-507.5 ps (70.8 ps) to 473.8-542.3 ps
(68.5 ps), and at the fast corner to 295.1-388.3 ps (93.1 ps). The
latest registers moved later with the rest, so the run was stopped and
the balance at global route is not in the flow.

T44: the hold repair of T42 re-routes every edit globally as it goes;
here the router's parasitics were written out (one SPEF a corner) and
read back, as the ECO stage reads extracted ones, and the repair ran
under the fast corner's derates alone, as sign-off reads hold. It found
1,444 endpoints, inserted 1,356 buffers and left none below its margin,
in minutes. Hold at global route came to -9.0 ps under both derate sets
(-5.9 ps at the slow corner's, slice result words into the pin-side
registers), but setup fell from +10 ps after its repair to -42.4 ps: the
fast corner's derates leave out the slow corner's ageing derate (1.113
on late cell delays), so the repair read about 50 ps more setup slack
than the slow corner has, and put a hold buffer (HB4xp67, 95 ps) on a
clock gate's enable path (``g_service[3].u_arb.credits[2]`` to the
serializer banks' gates). The stage failed its route gate.

T45 (the tree of T40's placed database with ``repeat_clock_nets``): 78
tree nets stayed above 36 ps with their driver at the top of the
ladder; 21 groups of far loads got a buffer at their centre and
repeaters every 60 um from the driver (52 buffers). The worst clock net
slew after the tree fell from 203.1 ps to 58.8 ps and the spread at the
slow corner stayed at 28.6 ps, but the repeaters made the far branches
later and the balance brought every register up to them: core_clk at
the slow corner 517.6-546.2 ps after the tree (T40: 431.2-459.4 ps),
and 536.9-594.3 ps at global route, over the 590 ps limit there. The
spread at global route was 57.4 ps (T40: 65.9 ps). Its global route
stage used T44's hold repair and failed its gate the same way (setup
-53.1 ps). The change is not in the flow.

T46 (55 minutes, beside T42's detailed route): T44's stage with the
hold repair keeping 60 ps of setup margin under the fast corner's
derates. Setup was repaired at all 56 endpoints with a 10 ps margin
(19 buffers removed, 27 inserted, 30 cells sized up), and the hold
repair found 1,444 endpoints and inserted 1,354 buffers (hold buffers
3.1% of cell area). At the end of the stage: no overflow, setup +0.3 ps
at the slow corner (TNS 0; -9.1 ps under both derate sets), hold -5.9
ps at the slow corner's derates and -9.0 ps under both (TNS -813.9 ps),
worst at slice result words into the merge's pin-side registers, 106
slew misses. T40's global route had setup -8.5 ps and hold -41.4 ps.
This stage is the top's global route stage from this record's commit
on; T46 has not been routed in detail.

T47: T42 routed in detail (the stage of commit 15fc71b, twelve threads,
beside T46; 129 minutes in the router against T40's 130). It ended with
the same one marker at the low event memory's pin. Extracted: hold
-10.8 ps under both derate sets (TNS -493.5 ps; -8.4 ps at the slow
corner's derates), against T40's -31.8 ps, so hold repaired at global
route mostly held through the detailed route; the worst are the merge's
tracker memory's write data. Setup fell to -44.1 ps at the slow corner
(TNS -227.7 ps; T40: -17.6 ps): T42's repair, with no setup margin, had
put two HB4xp67 hold buffers (88.5 and 94.3 ps) on the completion
port's ``cpl_valid`` input path into ``u_completion.u_skid.count[0]``.
Clock spread 69.4 ps at the slow corner (419.0 to 488.5 ps), 1,385
slew misses (T40: 1,429), 58,655 cells. T47 was not taken through the
ECO stage. Its routed picture, ``top_t47_routed.png``, was drawn by
``flow/sacele_tmu/save_image.py`` from the routed database written out
as DEF: the four slices in black, the east strip's M7 buses beside the
east slices.

====  ==========  ========  ======  ======  =====  =======
Run   Stage       Markers   Setup   Hold    Slew   Cells
====  ==========  ========  ======  ======  =====  =======
T40   routed      1         -17.6   -31.8   1,429  57,215
T47   routed      1         -44.1   -10.8   1,385  58,655
====  ==========  ========  ======  ======  =====  =======

4 Not done
==========

None of these runs has been through the ECO stage, GDS or a sign-off
run, and T46, whose global route stage is now the flow's, has not been
routed in detail: a top detailed route takes over two hours here. The
thread count differs from the make signoff runs'. The ECO stage's own
hold repair also runs under the fast corner's derates with no setup
margin, as T44's did; it was not changed.
