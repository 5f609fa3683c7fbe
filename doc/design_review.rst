Paca-VMU design review
======================

The plan was reviewed against the requirements before design work, by reading, in three directions: ordinary
operation, limits and mode changes, and budgets. A second reading of the plan followed. Each fault in the first
table was shown with a concrete failing case and was fixed in the specification before the RTL. Each of its rows
names the test or run in this repository that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Load V0 has lanes 0 and 15 on bank 0, load V1 four lanes on other banks. V1 finishes first and would
       retire, so tag 1 leaves before tag 0. With four one-lane loads behind a 16-way conflict, lane 0 would
       write five vectors into its four reorder-buffer entries.
     - serious
     - Vectors retire in order, at most one per edge. A younger vector that finishes first retires at the edge
       after the older one. Each lane then needs at most three reorder-buffer entries (specification, Cycle rules
       14 and Reorder buffer size).
     - bench run ``test=order``; protocol model of the replay pipeline (order)
   * - R2
     - A store with all 64 enables zero is never granted, so it never retires and ``req_ready`` stays low. An
       all-inactive load blocks every later load.
     - serious
     - A vector with an empty pending mask retires in its first cycle as the older vector. An all-inactive load
       returns ``ld_valid`` with its tag and zero data. Emit controls carry a per-lane active bit.
     - bench run ``test=inactive``
   * - R3
     - Store V0 has lanes 3 and 7 on bank 3 and load V1 uses banks 16 to 31. A rule that let the younger vector
       compete only when both were loads held V1's 15 finished lanes back for a cycle, against requirement 3.
     - serious
     - A lane always takes its next request. When either vector is a store, a younger request is masked only from
       banks on which the older vector still has a pending lane (Cycle rules 9 and 10).
     - bench run ``test=order``, cycle-exact against the reference model
   * - R4
     - ``rst_n`` falls with ``req_valid`` high. The registered ``req_ready`` still reads 1 while the ingress is in
       reset, and the transfer is lost. Leaving scan shift with ``rst_n`` low does the same from shifted state.
     - serious
     - ``req_ready`` and ``ld_valid`` are their registers gated by the synchronized reset. The specification
       gives the reset timing and the minimum length, counted after ``scan_en`` falls.
     - bench runs ``test=reset``, ``test=reset_start`` and ``test=scan``
   * - R5
     - An element-masked unit-stride store is followed by a load of the same words. The reservation delays the
       load to edge 8, and a spare boundary register would make it 9.
     - minor
     - A loss to a reserved bank counts as a conflict. The spare cycle is spent only after the model changes.
     - bench runs ``test=masked`` (latency 8) and ``test=latency`` (every conflict-free load at 7)
   * - R6
     - The plan's slice outline range could not hold 24,000 cells and four SRAMs at 53%.
     - minor
     - The outline is solved from the first synthesis area at 53%.
     - first slice floorplan run record in runs/
   * - R7
     - 3,280 spine bits against about 2,900 to 3,200 usable M7 tracks once power columns and the router's stock
       derate are counted.
     - serious
     - Power columns are in the budget, the top's global route lowers the M7 adjustment over the column, and the
       request bus runs over the strip into the slices' west edges, leaving the 2,048 read-data bits on M7.
     - top global route run record in runs/, with the M7 overflow
   * - R8
     - A request bit to slice 7 runs about 600 um with eight pin loads, about 0.5 ns of Elmore delay with a slew
       over the kit's limit.
     - serious
     - Repeaters are budgeted in the top, in channel rows under the spine columns.
     - top placement run record in runs/, with spine slew and delay
   * - R9
     - The entering vector's payload write sits on the loop, 100 to 130 ps from the arbitration cluster.
     - serious
     - The payload is written once at S0 into one of four entries, and entering a slot writes only loop state in
       the arbitration cluster.
     - placed timing of the loop at the slow corner, top placement run record in runs/
   * - S1
     - The plan turns the SRAMs by 90 degrees to fit 35 to 37 um slices. A FinFET macro cannot be turned by 90
       degrees, and DRC and LVS on the abstract would not show it. Upright, a slice is at least 45 um tall, and at
       53% of the synthesized area it is under 200 um wide, which leaves too few M7 tracks for 3,280 spine bits.
     - serious
     - SRAMs stand upright (R0 or MY) in slices about 45 to 50 um tall, the die is solved again from the slice
       column, and the request bus enters the west edges (R7).
     - floorplan check in CI (macro orientation, utilization, pin sides); first slice floorplan run record
   * - S2
     - A 16-lane store on one bank is accepted at edge 0 and reset asserts after edge 10 with seven lanes
       pending. The plan named only the last two cycles' transfers as discarded, so a model written from it expects
       all 16 words written, and a load accepted five cycles earlier silently gets no response.
     - serious
     - Reset discards all work in flight whatever its age. Each lane of an unfinished store holds its old or new
       word, decided by its SRAM write edge against the reset edge, and every unreturned load is lost
       (specification, Reset).
     - bench run ``test=reset`` (reset during a 16-lane conflict store)
   * - S3
     - ``rst_n`` is low at two edges and the first resolves high in the synchronizer. The synchronized reset is
       asserted for one cycle and the tree for the next, so ``req_ready``, gated by the synchronized reset
       alone, is high again in the cycle before the registers clear, and a transfer is accepted into the reset
       and lost. The same holds for a stale ``ld_valid``, and for the first cycle after a scan shift. Found by
       the protocol model of the link.
     - serious
     - ``req_ready`` and ``ld_valid`` are gated by the reset tree register as well as the synchronized reset.
     - protocol model of the link; bench run ``test=reset`` (reset low at one sampled edge)
   * - S4
     - The replay queue's slot fields load through clock gates enabled by ``enter_slot``, which comes from the
       retire logic at the end of the arbitration loop. After the top's clock tree, each gate's clock pin leads
       its registers by the gate and its subtree, and the gating check on ``enter_slot`` missed by 199 ps at SS
       (run 13), on a loop that met timing by 0.5 ps with ideal clocks. Removing only the check would leave the
       one-hot bank registers, which start the loop, clocked late.
     - serious
     - The slot fields load through an enable multiplexer on the free-running clock (specification, Clocks,
       modes and scan). The 34 gates are gone, and the loop takes no exception.
     - bench runs unchanged (all twelve pass); top clock tree and routed timing (runs 13 and 14)
   * - S5
     - Each request bit reaches eight pins at the same x on the slices' west edges, so its Steiner tree runs its
       trunk along that edge. All 1,232 trunks and their repeaters then crowd the last gcells before the column,
       where a slice row's taps already need about half of the horizontal tracks, and the top's global route
       overflowed by 6,885 to 13,010 (runs 09 to 12).
     - serious
     - Every request bit gets a trunk of its own in an 80 um band of the strip, with a tap buffer beside each
       slice's pin, placed before global placement. The band and the channels over the column are kept free of
       other cells during global placement (specification, Physical plan).
     - top global route, with its overflow recorded (runs 14 to 17)
   * - S6
     - Each bank arbiter's pointer loads through a clock gate enabled by its requests, which start the
       arbitration loop. After the top's first repaired clock tree, the pointer registers behind the 32 gates
       and the slot registers on plain leaves were clocked far enough apart that hold repair left -82 ps on the
       path from a pointer to a slot register, where the loop leaves no room for hold buffers (run 18), and each
       gate checks its enable ahead of the edge by the gate and its subtree, as in S4.
     - serious
     - The pointers load through an enable multiplexer on the free-running clock (specification, Clocks, modes
       and scan). The 32 gates are gone, the arbiter has no scan enable, and the loop takes no exception.
     - bench runs unchanged (all twelve pass); top clock tree (run 19)
   * - S7
     - Each ingress entry clocks all of its 1,306 registers, the input registers of ``req_``, through one gate,
       and the tree builder put six levels of buffers below it against one or two below the other gates. In a
       trial of the top's tree on the placement of run 17, the entry registers were clocked up to 110 ps after
       the registers that the input budgets count from, and the first hold paths missed by 100 ps at SS; the
       clocks check of sign-off allows port registers 5% of the period from their mean.
     - serious
     - Each entry has a gate for each lane's fields (81 registers) and one for its header fields, all with the
       entry's write enable (specification, Clocks, modes and scan).
     - bench runs unchanged (all twelve pass); top clock tree (run 19)

Bounded revision
----------------

The retry bound changes the architecture, so it was reviewed again before its ECO. The review read the
requirements, the specification (sections Cycle rules, Retry bound (bounded revision), Retirement under a hold
(bounded revision), Registers of the retry bound (bounded revision), Configuration and Reset), the interface
description, the RTL patch ``eco/rtl.patch`` and the three files that it changes (``paca_vmu.sv``,
``vmu_ingress.sv`` and ``vmu_replay.sv``). The testbench and its patch, the reference model, the Murphi models,
the other RTL files and the run records were not read, so that the review rests on the rules and the patch
alone. The generic synthesis described below compiled ``vmu_arbiter.sv`` and ``vmu_pkg.sv`` without their being
read. Each case was worked cycle by cycle through rules 1 to 27 and then through the next-state equations of the
patched RTL. Both faults are in the documents and are open. The RTL follows the cycle rules in every case worked.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - N = 1. Load V0 enters the empty queue at edge 1 with lanes 0 and 1 on bank 0. Load V1 enters at edge 2 as
       the younger vector with lanes 2 to 5 on bank 1, and lane 2 is granted at edge 3. V0 retires at edge 3,
       and V1 becomes the older vector with R = 0. Cycles 3 and 4 are its retry cycles, so the hold is in force
       in cycle 5 and ``req_ready`` is low in cycle 5 only. The hold table of the interface description counts
       a from the edge at which the older vector enters a slot, its first cycle in arbitration. For V1 that is
       edge 2, which puts the hold in cycle 4. The specification states the bounds a+N+17 and a+N+33 only for
       a vector that enters a slot as O, and gives none for one that was the younger vector first, which is
       the usual case behind a conflict.
     - minor
     - Fixed in the documents. Count a from the edge at which the vector becomes the older one, which is the edge at which it
       enters an empty queue or the edge at which the vector ahead of it retires. Its cycles as the younger
       vector do not count. The change is to the hold table of the interface description (section Retry
       bound (bounded revision)) and to the specification (section Retirement under a hold (bounded
       revision)). The RTL needs no change.
     - no dedicated case. The bounded bench compares every cycle with the reference model, which follows rules
       24 and 25.
   * - B2
     - N = 2 and a hold in force. A packet applied at edge t writes N = 0. By rule 27 the hold in cycle t was
       decided with the old N, so ``req_ready`` is low in cycle t and rises at edge t+1. The interface row for
       a packet that writes N says that the new N applies from the cycle after the packet is applied. With
       cycle t following edge t, that row puts the end of the hold one cycle early and expects ``req_ready``
       high in cycle t.
     - minor
     - Fixed in the documents. The row states that the new N applies from cycle t+1 when the packet is applied at edge t, as the
       section Retry bound (bounded revision) of the interface description already does.
     - no dedicated case. The reference model follows rule 27, and the bench compares ``req_ready`` with it
       every cycle.

The hold is decided from registers as the section Registers of the retry bound (bounded revision) states.
``bound_reached`` is N not zero, R at least N and ``old_valid``, all taken from registers (``retry_bound``,
``retry_count``, ``slot_valid`` and ``age``). ``hold_next`` adds only the inverse of ``retire``. Inside the
arbitration loop the patch adds one two-input gate after ``retire``, which runs beside the three gates from
``retire`` through ``enter`` and ``enter_slot`` to ``pending_next``. It also widens the last gate of each
select register's next state from three inputs to four (its own ``pending_next``, ``age_next``, the other
slot's ``pending_next`` and ``hold_next``). No logic is added after the select registers or ``req_ready``. The
loads on ``retire`` grow by the three ``retry_count`` flops, and ``hold_next`` runs to the ``req_ready``
register in the ingress beside ``retire``. A synthesis of ``vmu_replay`` and its arbiters to generic gates
(``synth -flatten``, ``abc -g`` and ``ltp -noff``) gave a longest path of 38 nodes on the base and 36 with the
patch, both ending on a select register. This shows only that the level count did not grow in that mapping. The
loop's delay in the kit's cells was not measured, because ABC stopped with a segmentation fault in its mapping
step on the ASAP7 Liberty outside the flow, and it is left to the bounded revision's own timing sign-off.

The following cases were checked without fault.

- With N = 0, ``bound_reached`` is 0, so the select registers and ``req_ready`` take the base's next state in
  every cycle. R still counts, which no port shows.
- An older vector that enters the empty queue at edge a and has not retired by edge a+N+1 has R = N in cycle
  a+N. At edge a+N+1 ``req_ready`` loads 0 and the select registers drop the younger lanes. At the retirement
  edge r, R loads 0, the freed entry makes ``req_ready`` 1, and the new older vector requests from cycle r. An
  offer held through the hold is accepted at edge r+1.
- With N = 7, R stops at 7, and R at least 7 holds only after seven retry cycles, so the hold starts in cycle
  a+8. A later write of any N then finds R at least N.
- When the older vector retires at the edge at which the hold would start, ``retire`` masks ``hold_next``.
  There is no hold, and the younger vector becomes the older one with R = 0.
- ``retry_bound`` loads at the edge t that applies a packet, so the hold in cycle t follows the old N and the
  hold in cycle t+1 the new one. R keeps its count, 0 ends the hold after cycle t, and a value not above R
  starts one in cycle t+1 when cycle t is a retry cycle. This holds for vectors already in the queue.
- A configuration packet at the head in a hold is applied, because ``apply`` does not wait for a slot. It writes
  the matrix and N and frees its entry, and ``req_ready`` stays 0.
- A reset in a hold clears ``retry_count`` with the replay queue and ``retry_bound`` through the matrix gate,
  whose enable includes the reset, at the tree's edges. ``req_ready`` is 0 in reset, and ``hold_next`` is 0
  from the first cycle after it, since no slot is valid.
- With all four payload entries busy when the hold starts, ``req_ready`` is already 0. It stays 0 when a packet
  frees an entry in the hold and rises at r. With both slots busy, the head vector enters as the younger one
  at r.
- A vector that enters as the younger one in a hold takes ``hold_next`` into its select bits at its entry edge,
  so its lanes are held from its first cycle.
- In a hold the requests equal the older vector's requests on every bank, so the store-order mask changes
  nothing, whether the younger vector is a load or a store. Before the hold a masked lane of a younger store
  cannot be granted on a bank where the older vector is pending, so a reservation in cycle h on such a bank
  comes from the older vector, as the bound h + L assumes.
- A store with lanes 0 and 1 masked and lane 2 whole-word on bank 0, with bank 0 reserved in cycle h by its
  own masked grant, has k = 3, m = 2 and r = 1. Granted masked lanes first, it retires at edge h+6, which is
  h + L. L cannot exceed 32, because a reservation in cycle h follows a grant that already cleared one of the
  bank's lanes.

One point was not checked. In a hold a held lane has ``present_request`` high with neither select bit set, a
state that the base never reaches, and its ``present_entry``, ``present_store``, ``present_bank`` and
``present_rob`` then show slot 0. The lane is not granted, so by rules 15 and 19 no bank or reorder buffer should
act on it, but ``vmu_issue`` and ``vmu_return``, which read these fields, were not read. The bench runs on the
patched copy are what cover it.
