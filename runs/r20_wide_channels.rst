Run 20: wide channels, partition regions, and two detailed routes past a missed gate
=====================================================================================

Run 19's region plans all missed the gate before detailed routing by far. This run changed the
floorplan, as revision 4 of the plan allows with the outline and the macros kept: the middle
tables stand beside a corner capture, so that each row has one vertical channel of 192.7 um and
a 19.8 um gap without rows (the plan, "Table positions"). The trials ran from the scan netlist
of the flow (synthesis of the frozen RTL), each judged at global routing; the build folders were
seeded with run 18's synthesis and scan stages, which every trial then rebuilt from the
floorplan on.

Since all three region plans of run 19 missed the gate, the issue asks for the best of them to
be routed to its budget. That route (trial B2 at ten threads, commit f792ecd) was started first,
and stopped after four passes when the wide channels had shown a placement far nearer the gate.

Trials at global routing
------------------------

Census by ``scripts/mouth_census.tcl`` on each placed database, with the centre reaching 2 um
into the macros (commit 94961c6). Overflow is the global router's total after its first route
and after the repair round on global routes.

.. list-table::
   :header-rows: 1

   * - trial, commit, threads
     - change
     - nets across NW, NE, SW, SE mouths (budgets 355, 38, 36, 360)
     - first route
     - after the repair: overflow, worst setup at ss, hold, clock skew
   * - B2 (run 19), f792ecd, ten
     - run 19's best region plan, as a reference
     - 424, 405, 436, 365 (at 106 um mouths, budgets 195 to 199; run 19's zones)
     - 8,464
     - 10,295, -4.22 ns, -0.463 ns, 1.189 ns
   * - S0, 6a8c6a4, four
     - tables beside the captures, no region
     - 385, 37, 35, 416
     - 805
     - 1,319, -5.14 ns, -0.034 ns, 0.623 ns
   * - S1, a0ea0b0, four
     - each wide channel a partition region of 9.2% (tap cells counted)
     - 318, 35, 35, 264
     - 242
     - 667, -2.27 ns, -0.040 ns, 0.619 ns
   * - S2, 9f4b65f, ten and four (equal)
     - free cells only in the partitions, 10% each, least cut of six seeds; side channels'
       inner mouths under a blockage
     - 362, 35, 35, 248
     - 476
     - 808, -3.23 ns, +0.053 ns, 0.420 ns
   * - S2b, S2 with two repair rounds, four
     - a second repair round on global routes
     - as S2
     - 476
     - 1,545, -5.35 ns, -0.292 ns, 0.959 ns

The gate (no overflow at an inner mouth, at most 116 overflowing cells after the repair, setup
at ss within about 5% of the period) was missed by every trial. In the congestion report after
the repair, S1 overflowed where the side channels enter the centre's corners (391 of the 497
overflow units of the report in the 100 um bins from (400, 400) to (700, 600) and from (400,
800) to (700, 1000) um). S2 blocks those mouths and overflows at the north-west mouth instead
(404 of 735 in the bins from (600, 900) to (900, 1100) um), where 362 nets cross against
355. The partition cut 219 nets there, and of the 362 crossing nets 227 are nets of the scan
netlist with their own driver, 40 are netlist nets whose driver is now a buffer, 95 are new
nets driven by buffers that the repair after global placement added, and 2 have over 60 pins. A second repair round made every figure worse,
as it did in run 16.

Worst paths after the repair, S2 (``grouted_paths_after_func.txt``):

.. code-block:: text

   -3.228   u_lms.slot_token_q[10]$_DFF_PN0_/Q   u_lms.g_pol[0].u_cmac_b.product_ir[17]$_DFF_P_/D   slew 1.225 ns at _59307_/B
   18 of the 20 worst paths start at u_lms.slot_token_q[10], 2 at u_lms.kind_table

In S1 the worst were the same select into ``u_lms.g_pol[1].u_cmac_b`` (-2.27 ns) and the west
table's ``forward_q`` into the products of ``u_predistort_h`` (-1.76 ns, slew 1.58 ns at a wire
buffer).

The partitions are the same at four and ten threads, and S2's first and repaired global routes
are equal at both, so the placement does not depend on the thread count.

Global routes over the macros, counted by the new line of the global-route stage (guides more
than 10 um inside a macro on met1 to met4): run 18 33 boxes on 9 nets, S0 47 on 15, S2 17 on 5,
S2b 40 on 9.

Detailed route of B2, stopped
-----------------------------

Ten threads, the flow's route stage, markers at the end of each pass:

.. code-block:: text

   pass 0   93,730   14 min
   pass 1   66,740   12 min
   pass 2   64,422   13 min
   pass 3   45,611   23 min

It was stopped in its fifth pass, about 70 minutes in, as not converging.

Detailed route of S2
--------------------

The flow's route stage at ten threads on S2's repaired global route (808 overflowing cells), as
the best plan carried to its budget of 13 passes:

.. code-block:: text

   pass 0   42,486
