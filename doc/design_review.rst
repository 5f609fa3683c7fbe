Paca-VMU design review
======================

The plan was reviewed against the requirements before design work, by reading, in three directions: ordinary
operation, limits and mode changes, and budgets. A second reading of the plan followed. Each fault below was shown
with a concrete failing case and was fixed in the specification before the RTL. Every row names the test or run
in this repository that covers it.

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
