Paca-VMU specification
======================

Paca-VMU is the vector memory of one baseband DSP core. It holds 64 KB in 32 banks of 256 words of 64 bits and
serves one 16-lane vector per cycle from the load-store unit on its west edge. Each lane's 13-bit word address is
hashed to a bank, 32 round-robin arbiters grant one lane per bank per cycle, and lanes that lose compete again from
a replay queue. Load data for the whole vector leaves the east edge in vector order, toward the register file's
write port. The block is built in ASAP7 for 900 MHz (1.111 ns) at the slow corner (SS, 0.63 V, 100 C) as a top
level, ``paca_vmu``, and eight copies of one hardened bank slice, ``vmu_slice``.

The ports, the configuration register and the outcome of every access that can meet another on one word or
resource are given in the interface description (Paca-VMU interface). This document gives the organization, the
cycle rules that the reference model and the RTL both follow, the physical plan and its budgets.

The base ships without a bound on how long the younger vector in arbitration can delay the older one. The next
stepping, the bounded revision, adds that bound as a functional ECO of the top (section Retry bound (bounded
revision)). Every rule applies to both steppings unless it is marked as the bounded revision's.

The RTL is frozen at commit 661626f, the last change to the RTL: every bench run passes, the benches catch every
mutant that sign-off draws, line and branch coverage are complete at both levels, no design review row is open, and
the top's remaining timing misses (run record 28) lie in its route, its repeaters and its clock tree, and in the
slice views' setup taken at no input slew, which an ECO and the views can address (the views now bound it, run
record 30). A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``paca_vmu``
     - 1
     - ingress, 16 hashers, replay queue, 32 arbiters, issue registers, return sequencer, reset synchronizer
   * - slice
     - ``vmu_slice``
     - 8 (``u_slice_0`` to ``u_slice_7``)
     - four banks with their crossbar slices, read-modify-write, bank read registers, return select and
       reorder buffer for two lanes

Slice ``p`` holds banks ``4p`` to ``4p+3`` and returns lanes ``2p`` and ``2p+1``. The eight slices are one design
with no parameter override and no index of their own, because the top sends each slice only its own grants,
return controls and emit controls.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``vmu_ingress``
     - top
     - four payload entries, entry allocation, the configuration register (hash matrix), ``req_ready`` register
   * - ``vmu_hash``
     - top, 16
     - bank index of one lane, ``addr[4:0]`` XOR M times ``addr[12:5]`` over GF(2)
   * - ``vmu_replay``
     - top
     - two vector slots with pending masks, banks and an age bit, lane request select, store-order mask,
       bank reservation, retirement
   * - ``vmu_arbiter``
     - top, 32
     - 16-way round-robin pick with a pointer register
   * - ``vmu_issue``
     - top
     - grant registers and the per-lane payload registers that drive the request bus
   * - ``vmu_return``
     - top
     - per-lane return controls, reorder-buffer entry numbers, emit controls, ``ld_valid`` and ``ld_tag``
   * - ``vmu_xbar_slice``
     - slice, 4
     - 16-to-1 select of the granted lane's row, data, enables and store bit
   * - ``vmu_bank``
     - slice, 4
     - bank request register, SRAM wrapper, read-modify-write merge, bank read register
   * - ``vmu_return_select``
     - slice, 2
     - 32-to-1 select of the bank that served the lane
   * - ``vmu_rob``
     - slice, 2
     - four-entry reorder buffer and the ``ld_data`` output register of one lane
   * - ``vmu_sram``, ``vmu_clock_gate``, ``vmu_sync``
     - both
     - wrappers of ``fakeram_256x64``, ``ICGx1`` and the two-flop synchronizer

Bank count
~~~~~~~~~~

The bank count was the sizing choice of the plan: 32 banks of 256 x 64, or 16 banks of 256 x 128 if the first
synthesis ran over the estimated size. The first synthesis of the full design came in well under the estimate, so
the design keeps 32 banks, the most that is accepted. The planned size is corrected to the synthesized counts below.
They exclude the SRAMs and, at the top, the slices.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimated cells
     - Synthesized cells
     - Flops
     - Cell area (um2)
   * - ``vmu_slice``, each of eight
     - 24,000
     - 10,426
     - 1,248
     - 1,348
   * - ``paca_vmu`` top logic
     - 17,000
     - 43,380
     - 9,199
     - 5,584
   * - whole block
     - 209,000
     - 126,788
     - 19,183
     - 16,364

The slice is smaller than estimated because its selects map to few wide AND-OR cells. The top is larger, because
the four payload entries and the 16 issue registers hold 6,456 flops and the 32 arbiters take about 9,000 cells.
Placement, scan and the clock tree add to these counts. The figures come from the first synthesis run (run
records 01 and 04).

Pipeline
--------

Edges are numbered from the edge at which a vector is sampled on the link. A conflict-free vector moves one stage
per edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Level
     - Work
   * - S0
     - 0
     - top
     - the transfer is written into a free payload entry when ``req_valid`` and ``req_ready`` are high
   * - S1
     - 1
     - top
     - the head entry is hashed; a configuration packet writes the matrix, a vector enters a slot
   * - A
     - 2
     - top
     - arbitration; pending bits, pointers, reservations and retirement update; grant and lane payload registers load
   * - X
     - 3
     - slice
     - the crossbar slice selects the granted lane into the bank request register
   * - M
     - 4
     - slice
     - SRAM access: read, full-word write, or the read of a read-modify-write
   * - R
     - 5
     - slice
     - bank read register loads a load's word; the merged word of a read-modify-write is written
   * - S
     - 6
     - slice
     - the return select writes the lane's word into its reorder-buffer entry
   * - O
     - 7
     - slice, top
     - the reorder-buffer entry is read into ``ld_data``, with ``ld_valid`` and ``ld_tag``

A conflict-free load therefore returns at edge 7, one cycle inside the limit of 8 cycles from sampling. The spare
cycle is held back for a boundary register that placed timing may need, and is used only after the reference
model has changed first.

Cycle rules
-----------

These rules define the design at its ports, cycle by cycle. The reference model in the testbench implements them
directly, and the RTL must match it in every cycle at ``req_ready``, ``ld_valid``, ``ld_tag`` and ``ld_data``.
"Edge t" is a rising edge of ``clk``, and "cycle t" is the cycle that follows it.

Ingress and payload entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. A transfer is accepted at edge t when ``req_valid`` and ``req_ready`` are both high in the cycle before it.
   It is written into a free payload entry at edge t. Configuration packets and vectors share the entries and are
   handled in link order.
2. An entry is busy from the edge at which it is written until the edge at which its vector retires or its
   configuration packet is applied. At that edge it becomes free, and it can be written again from the next edge.
3. ``req_ready`` is a register. At every edge it loads 1 when at least one entry is free after that edge, and 0
   otherwise. The port is this register gated by the synchronized reset and the reset tree (see Reset). In the
   bounded revision it also loads 0 at an edge after which a hold is in force (rule 26).
4. The head is the oldest busy entry that has neither entered a slot nor been applied. The head can act at edge t
   only if it was written at edge t-1 or earlier.
5. A configuration packet at the head is applied at edge t. The matrix register loads lane 0's
   ``req_data[39:0]``, and the entry is freed. In the bounded revision the packet also writes the retry bound
   (rule 27).
6. A vector at the head enters a slot at edge t if a slot is free after the retirement at edge t (rule 14). Its
   loop state is written from its hash: per lane the bank, a pending bit equal to "enables not all zero", and a
   masked bit equal to "store, and enables neither all zero nor all one". The slot also holds the store bit, the tag,
   the payload entry number and the vector's reorder-buffer entry number, which is a two-bit count of vectors
   that had entered a slot since reset before this one (zero for the first).

Hash
~~~~

7. The bank of a lane is ``bank[r] = addr[r] XOR parity(M[r] AND addr[12:5])`` for r = 0 to 4, where ``M[r]``
   is bits ``8r+7`` to ``8r`` of the matrix register. The row within the bank is ``addr[12:5]``. For any matrix the
   map from address to (bank, row) is one-to-one. The hash of a vector uses the matrix as it is in the cycle before
   the vector enters its slot, so vectors behind a configuration packet use the new matrix and vectors ahead of it
   the old one.

Slots and requests
~~~~~~~~~~~~~~~~~~

8. The replay queue holds at most two vectors, the older O and the younger Y. With one vector it is O.
9. In cycle t each lane presents at most one request. If O holds a pending bit for the lane, the lane requests
   O's bank for that lane. Otherwise, if Y holds a pending bit for the lane, it requests Y's bank, unless the
   store-order mask removes it or, in the bounded revision, a hold is in force (rule 26). Otherwise the lane
   requests nothing.
10. Store-order mask. When O or Y is a store vector, a request of Y is removed in cycle t if its bank is the bank
    of any lane that is pending in O at the start of cycle t.
11. Reservation. A bank that granted a masked store at edge t grants nothing at edge t+1. Requests to it in cycle
    t lose and compete again.
12. Arbitration. Each bank b has a four-bit pointer, zero after reset. Among the lanes requesting bank b in cycle
    t, the first in the order ``ptr, ptr+1, ..., ptr+15`` (modulo 16) is granted at edge t+1, and the pointer
    loads the granted lane plus one, modulo 16. Without a grant the pointer holds.
13. A granted lane's pending bit in the vector that it presented is cleared at edge t+1. A lane that was granted
    for O presents Y's request in cycle t+1.
14. Retirement. O retires at edge t+1 when none of its pending bits is set after the update of rule 13. This
    includes a vector that had no pending bit when it became O, which retires in its first cycle as O. At most one
    vector retires per edge: when O retires, Y becomes O, and if Y has no pending bits left it retires at the next
    edge. A vector entering at the same edge takes the freed place (rule 6).

Bank access
~~~~~~~~~~~

15. A lane granted at edge g is sampled into its bank's request register at edge g+1.
16. A load or a full-word store performs its SRAM access at edge g+2. A full-word store writes the 64-bit word.
17. A masked store reads the word at edge g+2 and writes the merged word at edge g+3. The merged word takes the
    store data in the enabled 16-bit elements (element e is bits ``16e+15`` to ``16e``) and the read word in the
    others. Rule 11 keeps the bank free for the write.
18. A load's word, with its disabled elements set to zero, is loaded into the bank read register at edge g+3.
    The register loads only after a read, because the SRAM output is undefined after a cycle without access.
19. The lane's word is written into entry ``rob`` of the lane's reorder buffer at edge g+4, where ``rob`` is the
    vector's reorder-buffer entry number.

Return
~~~~~~

20. A load vector that retires at edge t is emitted at edge t+5. ``ld_valid`` is high in cycle t+5, ``ld_tag``
    is the vector's tag, and lane l of ``ld_data`` is its reorder-buffer entry if the lane was active in the vector,
    and zero otherwise. A load with no active lane is emitted with zero data.
21. Store vectors retire without a response.
22. ``ld_tag`` and ``ld_data`` hold their values between responses. ``ld_valid`` is low in every cycle without a
    response. After reset ``ld_tag`` is zero and ``ld_data`` is unspecified until the first response.

Retry bound (bounded revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rules 23 to 27 apply to the bounded revision only. With N = 0 they change nothing, and the bounded revision is
then cycle-exact to the base at every port.

23. The bounded revision adds two 3-bit registers, the retry bound N and the retry count R. Both are zero after
    reset, and a reset clears them at the same edges as every other register (section Reset), which also ends a
    hold.
24. Cycle t is a retry cycle when O exists in cycle t and does not retire at edge t+1. The cause does not
    matter. O may lose to its own lanes, to Y's lanes or to a reserved bank, and cycles of a hold count too. At
    edge t+1, R loads R+1 after a retry cycle, but not above 7, and 0 after any other cycle. R is therefore the
    number of retry cycles of the vector that is O, and it clears at the edge at which that vector retires.
25. A hold is in force in cycle t+1 when, in cycle t, N is not zero, R is at least N, and cycle t is a retry
    cycle. With rule 24 this means that a hold is in force in a cycle exactly when the vector that is O has had
    more than N retry cycles before it. A hold lasts until the edge at which O retires, unless N is written (rule
    27) or a reset intervenes.
26. In every cycle of a hold, no lane presents a request of Y, and the ``req_ready`` register is 0. Transfers of
    both kinds are refused, because ``req_ready`` does not depend on the transfer offered. Transfers already
    accepted go on. A configuration packet at the head is applied, and a vector at the head enters a free slot as
    Y, with its lanes held out like those of any Y.
27. A configuration packet applied at edge t writes N from lane 0's ``req_data[42:40]`` at that edge. The hold in
    cycle t was decided with the old N. The hold in cycle t+1 and later is decided with the new N, also for the
    vectors already in the queue, and R keeps its count. Writing 0 therefore ends a hold after cycle t, and writing
    a value not above R can start one in cycle t+1.

A hold removes only requests of Y, so every order in the section Ordering holds in the bounded revision as well.
Cycles that O loses to its own lanes count, so a vector with more than N+1 lanes on one bank raises a hold even
with no younger vector, and ``req_ready`` is then low for its last cycles in arbitration. N is therefore set above
the conflicts of the kernels' own access patterns.

Retirement under a hold (bounded revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a hold only O's lanes request. A bank on which O has pending lanes therefore grants one of them in every cycle in
which it is not reserved, and only O's own masked lanes can reserve it, because a masked lane of Y belongs to a
store, whose requests the store-order mask keeps off these banks. If a hold is in force from cycle h and N is not
written, O retires at edge h + L at the latest. L is the largest, over the banks, of k + m + r, where k is the
number of O's lanes pending on the bank at the start of cycle h, m is the number of those lanes that are masked, and
r is 1 if the bank is reserved in cycle h and 0 otherwise. For a load or a store without masked lanes, L is the
largest number of O's lanes pending on one bank, at most 16, and with masked lanes it is at most 32.

A vector that becomes O at edge a, by entering an empty queue or when the vector ahead of it retires, with N
constant and not zero, has a hold from cycle a+N+1 if it has not retired by edge a+N+1, and therefore retires by edge a+N+17, or a+N+33 with masked lanes. A load's response
follows its retirement by five edges (rule 20).

The bounded revision's testbench checks these figures at the end of its configuration run (``+test=config``), after
the checks that the run makes on the base. They are placed there because N is written by configuration packets,
and the checks write it while vectors are in arbitration, once inside a hold (rule 27), which is the case that this
run covers for the matrix. The older load has its odd lanes on bank 0 and the younger load its even lanes, so that
the round-robin pointer hands bank 0 to each in turn. The testbench takes O's retirement edge r from O's response in
cycle r+5 (rule 20). For N = 1, 2 and 4 it checks that ``req_ready`` is high in cycle a+N, low from cycle a+N+1 and
high again first in cycle r, that a load offered from cycle a+N+1 is accepted at edge r+1, and that r is not later
than h + L. A packet accepted at edge h then writes N = 0, so ``req_ready`` must be low in cycles h and h+1 and high
in cycle h+2. Random conflicts follow with N rewritten among them, and last a reset in a hold, after which a
16-lane conflict must leave ``req_ready`` high.

The testbench reads only the block's ports. ``req_ready``, the acceptance edges and the response edges are observed
there, and so is r. Two checks rest on the reference model, which matches the design at ``req_ready``,
``ld_valid``, ``ld_tag`` and ``ld_data`` in every cycle:

- The bound h + L is the model's. The model takes it from its own pending lanes and reservations at edge h, and
  fails on its own if O retires later, in this run and in every other.
- A grant to Y in a hold is not visible at any port. The model presents no request of Y in a hold (rule 26), and in
  the contest above every lane still pending in the hold, of either vector, is on bank 0, which no masked lane
  reserves. A grant to Y in any cycle of the hold therefore takes bank 0 from O, and the design's ``req_ready``
  rises and O's response leaves at least one edge later than the model's. In the random conflicts such a grant is
  caught only where it changes a port.

The bounded revision's testbench is the base testbench with ``eco/testbench.patch`` applied.
``make starvation-base`` runs its configuration run on the base RTL and passes only when that run fails after the
line ``config: retry bound``, which opens the retry-bound checks. ``make base-rtl-sim-RUN`` runs any one of its
runs on the base RTL. There the other eleven runs pass with N = 0, each with the same transfers, responses and
cycle count as the base testbench (the workload at 0.8392 vectors per cycle). The configuration run fails in its
first hold, with N = 1, where ``req_ready`` is high in cycle h and the model's is low. On a copy of the bounded RTL
whose lane request selects ignore the hold while the ``req_ready`` register still takes it, the run fails in the
same hold at the model's retirement edge r. The design's ``req_ready`` is still low in cycles r and r+1, and O's
response is missing in cycle r+5.

Registers of the retry bound (bounded revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold reaches the design only through the next-state logic of two kinds of register that the base already
has: the lane request selects of the replay queue, which enable Y's requests, and the ``req_ready`` register of
the ingress. Both load at edge t+1 with the hold decided in cycle t, so the hold adds no logic between these
registers and the bank requests or the port. The decision is N not zero, R at least N and O valid, all taken from
registers, ANDed with the inverse of the retire signal at the end of the arbitration loop, which is the one term
that it adds to the loop. R sits in the replay queue. N loads with the matrix register in the ingress, through its
clock gate.

Functional ECO (bounded revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bounded revision is made from the base's final database by a functional ECO confined to the top. The slices,
the clock tree and the placement of every base cell are kept. The patched RTL in ``build/bounded/`` is first
synthesized with the base top's script and settings (``flow/bounded/paca_vmu.tcl``), which gives the reference
netlist ``build/bounded/paca_vmu/1_synth.v``. ``flow/scripts/bounded_eco.tcl`` (``make bounded-eco``) then changes
the database in these steps:

1. ``flow/scripts/bounded_cones.py`` evaluates the database's netlist and the reference netlist on the same
   random values at their cut points (ports, register and clock gate outputs, slice outputs). It uses 8,192
   patterns, in runs with a density of ones from 1/32 to 31/32, so that wide ANDs and ORs toggle too. An
   endpoint whose value differs, and every register that the database lacks, takes its cone from the reference
   netlist. The copy stops at each net whose values equal those of a net in the database, and the nearest such
   net is tapped. Register names match between the netlists, and gate and net names are not used. The scan pins
   of the slices are left out, because the layout stitches them.
2. The base gates that drive nothing after the change are removed.
3. A new register takes the scan flop and the nearest leaf net of its own clock, and is moved beside that leaf's
   nearest sink, so that no clock buffer is added. The retry count hangs on a leaf of the free-running clock in
   the replay queue, and the retry bound on a leaf of the matrix register's gated clock. Each new register enters
   a scan chain right after the nearest scan flop on its own leaf, whose scan enable it takes. The scan shift
   check traces the chain lengths from the netlist.
4. The new gates start at the mean position of the cells they connect to. Each gate then settles again between
   its loads and the drivers of its late inputs only. An input that arrives more than 50 ps before the gate's
   latest one on the placement estimate is left out, because the hold decision reaches all 32 select cones early
   and would draw their last gates away from the registers. Detailed placement then legalizes the new cells with
   every other cell LOCKED, and the cells get their former status back afterwards.
5. Every net that gained or lost a pin loses its wires and is routed again by an incremental global route.
6. The 40 latest of the new gates and the base gates that drive them are sized on the global-route estimate,
   latest first. Each takes the LVT or SLVT cell of its function, at its own size or up to two sizes larger, that
   leaves the whole top the least TNS at SS. Hold at SS and FF must stay at 6 ps, or at its value before the
   sizing where that is lower. The resized
   cells are legalized with the new ones, and their nets are routed again in a second incremental global route.
   The stage fails if a net that lost its wires is left without guides. The detailed route follows in the same
   session, as in the top's timing ECO. ``ECO_STOP=global`` (``make bounded-eco-global``) ends the stage before
   it.

The final stage is the base top's own (``flow/scripts/top_final.tcl`` on the level ``bounded/paca_vmu``), and the
GDS is merged with the slices as for the base. The limits are those of the specification's ECO: at most 150
cells added and 400 moved.

``make bounded-equiv`` checks the ECO's netlist against the reference netlist. It cuts both at every register,
clock gate and slice pin, sets the scan pins aside, and has ABC prove one miter over the rest. Its bad input
(``make bounded-equiv-broken``) is the same netlist with the ``req_ready`` register loading its own output.

On run 32's final top the stage added 110 cells, removed 40 and moved none, and sign-off's ``equiv``, ``rtl`` and
``frozen`` checks pass on its database before the detailed route (run record 37). The copied cones end one or
two gates after late nets of the arbitration loop. With the mean places they slowed the whole top to -194.7 ps
at SS on the global-route estimate, and the select registers to -117.5 ps, where the base had 17.1 ps to spare.
With the places by timing and the sizing, 110 cells are added, 1 moved and 6 resized, and the select registers
miss by up to 58.8 ps on that estimate (run record 41). They still need a repair.

Latency
~~~~~~~

A vector sampled at edge 0 with no conflict enters a slot at edge 1, is granted and retires at edge 2, and is
emitted at edge 7. A lane that loses to another lane, to the store-order mask or to a reserved bank has met a
conflict, and so has a lane of the younger vector that waits while the older vector's lane of the same number is
pending (rule 9). A load retires no earlier than the edge after the vector ahead of it (rule 14). A load in
traffic in which no vector meets a conflict is therefore emitted at edge 7, and behind a conflict its latency is
bounded only by the traffic ahead. The 8 cycles of the latency requirement are for traffic without conflicts.

Ordering
~~~~~~~~

The rules give the following orders, which the interface description states per case.

- Accesses to one word from different vectors are performed in link order. One word is one bank, the store-order
  mask holds a younger request back while the older vector has a pending lane on that bank, and each bank performs
  its accesses in grant order.
- Loads of different vectors to one word may be performed in either order. This changes no result.
- Load responses leave in vector order, because vectors retire in order, at most one per edge, and each is
  emitted a fixed five cycles after it retires.
- Two lanes of one store vector on one word are performed in grant order, which depends on the bank's pointer.
  The order is free, and the software must not rely on it. Elements enabled by only one of the lanes take that
  lane's data in either order.
- The configuration matrix moves words between physical locations. A word written before a configuration packet
  is found after it at the address that maps to the same bank and row under the new matrix.

Reorder buffer size
~~~~~~~~~~~~~~~~~~~

Vector k+4, which reuses vector k's reorder-buffer entry, enters a slot no earlier than the retirement of vector
k+2, two edges after vector k's at the soonest. Its first write to the entry is therefore at edge t+7 or later,
where vector k retired at edge t and is read at edge t+5. Three entries would be enough, and four are built so
that the entry number is a plain two-bit count.

Configuration
-------------

The matrix register is 40 bits, written by a configuration packet and zero after reset, which makes the bank the
low five address bits. It cannot be read back. Lane 0's ``req_data[39:0]`` carries row r of the matrix in bits
``8r+7`` to ``8r``, and all other fields of a configuration packet are ignored.

In the bounded revision, lane 0's ``req_data[42:40]`` of every configuration packet also carries the retry bound
N (rule 27). N is zero after reset, and zero disables the bound. It cannot be read back. The base ignores these
bits, so a packet written for the bounded revision keeps the base's behaviour on the base. The converse does not
hold. A packet that leaves random values in these bits, which the base allows, sets a bound on the bounded
revision, and the base testbench sends such packets. The bounded revision's testbench therefore writes N in every
packet, and writes zero except where a run sets a bound.

Reset
-----

``rst_n`` is asynchronous at the port and passes a two-flop synchronizer in the top (``vmu_sync``). The
synchronizer's output, the synchronized reset, drives one register stage, the reset tree, which holds one
register for the top's own logic and one for each slice's ``rst_n`` port. Every other register in both levels
resets synchronously from this tree, because no ASAP7 scan flop has an asynchronous reset. All registers are
therefore reset at the same edge. The ``req_ready`` and ``ld_valid`` ports are their registers gated by both the
synchronized reset and the top's tree register, so each is low in every cycle in which either is asserted.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - e
     - ``rst_n`` is first sampled low
   * - e+1
     - the synchronized reset asserts; ``req_ready`` and ``ld_valid`` are forced low from this edge
   * - e+3
     - every register takes its reset value, and again at every edge while the tree is asserted
   * - f
     - ``rst_n`` is first sampled high
   * - f+2
     - last edge at which registers take reset values
   * - f+3
     - ``req_ready`` loads 1
   * - f+4
     - the first transfer can be accepted

While the synchronized reset or the reset tree is asserted, ``ld_valid`` is low. ``ld_tag`` and ``ld_data`` are
unspecified in cycles e+1 and e+2, because a response that was due at edge e+1 or e+2 still loads them before the
tree clears its registers. From edge e+3 ``ld_tag`` is zero. ``rst_n`` may fall again at any edge. The table then
counts from the new edge e.

Reset discards all work in flight, whatever its age. Every load that has not raised ``ld_valid`` by edge e is
lost, and no response appears for it. A store vector that has not retired may be partly performed. Each of its
lanes' words holds either its value before the store or its value after it, decided per lane by whether its SRAM
write edge (rule 16 or 17) came at or before edge e+3. A masked store whose read came at or before edge e+3 and
whose write came after it leaves its word unchanged. The SRAM contents are not reset otherwise, and the matrix is
reset to zero. A load-store unit that must know its stores' outcome reissues every transfer that it sent since
the last response or vector that it knows to be complete. A reissued load returns the word as it is then,
including the data of any later store that was performed before the reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low at two consecutive rising edges of ``clk`` at which ``scan_en`` is low. ``rst_n`` is free
while ``scan_en`` is high, because the synchronizer's stages then take scan data. The first of those two edges
may be metastable in the synchronizer, so the synchronizer may see ``rst_n`` low at the second edge only. The
synchronized reset may then be asserted for one cycle and the tree for the next, and the gating of the ports by
both keeps them closed until the registers are cleared. Counted from the
synchronizer output, the synchronized reset is then asserted for at least one edge, and the tree for at least one
edge after that, which clears every register, since all of them reset synchronously from the tree. After a scan
shift, the synchronizer and tree hold shifted values. The rule above then counts only edges after ``scan_en``
falls, so the reset is taken from the third edge after ``scan_en`` falls and completes at the fourth. The
registers and the SRAMs hold undefined contents after a scan shift until that reset, and the SRAM contents remain
undefined after it.

Clocks, modes and scan
----------------------

There is one clock, ``clk``. Mode ``func`` times it at 1.111 ns with ``scan_en`` held low. Mode ``shift`` times
it at 10 ns with ``scan_en`` free. Every register is a scan flop, and every register group with a load enable is
clocked through a ``vmu_clock_gate`` (``ICGx1``) whose test enable is ``scan_en``. Registers updated in every
cycle have no clock gate, and neither have the replay queue's slot fields and the bank arbiters' pointers. Their
enables come from the arbitration loop (the retire logic at its end, and the requests at its start), and a gate
would check them ahead of the edge by the delay of the gate and its subtree, so they load through an enable
multiplexer instead. No gate clocks more than about 80 registers, so that the clock tree below every gate has
about the depth of the others: each ingress entry has a gate for each lane's address, data and enable fields (81
registers) and one for its header fields.

The top has 16 scan chains. Chain ``2p+c`` runs from ``scan_in[2p+c]`` through top registers placed beside slice
``p``, then through that slice's chain ``c``, to ``scan_out[2p+c]``. Chains are stitched by location after
placement. ASAP7's scan flop has only an inverted output, so a chain inverts at every flop that it passes. No chain
ends on the synchronizer's first stage.

Sustained workload
------------------

The workload run of the testbench (``+test=workload``) sends one configuration packet and then 30 windows of 2,000
vectors, with ``req_valid`` high in every cycle of a window. A window's figure is 2,000 divided by the number of
cycles from the edge that accepts its first vector to the edge that accepts its last, plus one.
``FIGURE vectors_per_cycle`` is the mean of the 30 window figures, where window w (0 to 29) seeds the generator
with output w + 1 of a splitmix64 sequence started at zero and the block is drained before the next window begins.
Each window's figure is also printed on a line of its own. The mix below was fixed before any RTL result was seen
and is never changed.

.. list-table::
   :header-rows: 1

   * - Share
     - Vector
     - Addresses
     - Enables
   * - 36%
     - strided load
     - lane i at ``base + i * stride``, stride ``2^k`` with k from 0 to 9, base a multiple of ``16 * stride``
     - all
   * - 24%
     - strided store
     - as above
     - all
   * - 20%
     - unit-stride load
     - lane i at ``base + i``, base a multiple of 16
     - all
   * - 10%
     - unit-stride store
     - as above
     - all
   * - 4%
     - element-masked unit-stride store
     - as above
     - per lane, one of the 14 patterns that are neither all zero nor all one
   * - 6%
     - random gather (load)
     - each lane at an independent random address
     - all

Addresses are taken modulo 8,192 words. The kind, k, the base and the gather addresses are drawn uniformly by the
testbench's own pseudo-random generator. The configuration packet loads matrix rows 0x96, 0x4B, 0xA5, 0xD2 and 0x69
(rows 0 to 4), and in the bounded revision N = 0. Under this matrix every power-of-two stride up to 512 words from
a base aligned to 16 strides maps the 16 lanes to 16 different banks. The requirement is an average of 0.85 vectors
per cycle. After the last window, the run stores row 0 on every bank and loads it with every enable pattern on
every bank. These transfers lie outside the measured windows.

Protocol models
---------------

The ordering and replay rules are model-checked with two Murphi models, ``model/link.m`` and
``model/replay.m``. ``make model`` translates each with rumur, compiles the verifier with ``-O2 -mcx16``,
runs it on two threads and fails on any error, on a time-out after five minutes and on a search that
does not end with "No error found". The target runs outside CI and needs the Debian package rumur. The
bounded revision's rules are checked with a copy of the replay model (section Bounded replay model), which
``make model-bounded`` runs under the same rules.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time (two threads)
     - Result
   * - link
     - 338,784
     - 67 s
     - no error, liveness proved
   * - replay
     - 4,086,770
     - 172 s
     - no error
   * - replay, bounded, N = 0
     - 4,086,770
     - 214 s
     - no error
   * - replay, bounded, N = 1
     - 2,412,868
     - 121 s
     - no error
   * - replay, bounded, N = 2
     - 2,691,936
     - 143 s
     - no error

Link model
~~~~~~~~~~

The link model follows the transfers on the link, the responses on the load port and the reset
sequence. In every cycle the load-store unit offers a load, a store, a configuration packet or nothing,
and it may change its offer while ``req_ready`` is low. The block holds the four payload entries in link
order, the two replay slots at their head, a one-bit hash matrix and the five emission stages.
Arbitration is reduced to a free choice, in every cycle, of whether each vector in a slot has finished
its lanes, and an entering vector may have no active lane. Configuration, slot entry, retirement and
emission follow the section Cycle rules. The reset path is modelled register by register: the two
synchronizer stages, the reset tree and the gating of ``req_ready`` and ``ld_valid``. The first
synchronizer stage may take either value at any edge, which covers a metastable first sample. The
model starts from the state after a scan shift, in which the synchronizer, the tree and both port
registers hold any value, with ``rst_n`` low at the first two edges after ``scan_en`` falls. Until the
tree resets the block, the two port registers load any value at every edge.

.. list-table::
   :header-rows: 1

   * - Property
     - Error when
   * - order and tags
     - a response arrives with no load outstanding, or with a tag other than that of the oldest
       outstanding load
   * - reset
     - ``req_valid`` and ``req_ready``, or ``ld_valid``, are high in a cycle whose closing edge resets the
       registers
   * - entries
     - a transfer is accepted with no free payload entry
   * - configuration order
     - a vector enters a slot with a matrix other than that of the last configuration packet before it
       in link order, or zero if a reset came after that packet
   * - progress
     - a state is reached from which, once resets stop, a load is never answered (rumur liveness), or
       from which no transition leads to another state (deadlock)

The checker treats as lost every load not answered in the cycle after edge e and every transfer
accepted up to edge e+1, where e is the edge at which the synchronizer first samples ``rst_n`` low. Any
response for a lost load is an error. Tags take four values and are renamed after every edge, so that
only their order is compared.

Replay model
~~~~~~~~~~~~

The replay model follows the pipeline cycle by cycle with rules 1 to 4, 6 and 8 to 21 of the section
Cycle rules. It has three lanes and two banks. Each bank holds one word of two elements, so two requests on
one bank are always on one word. The tables are those of the design: the four payload entries and the
head, the two slots with pending, bank and masked bits per lane, the age order, the store-order mask,
the reservations, a round-robin pointer per bank, the two-bit reorder-buffer entry count, the grant,
bank request, SRAM output and bank read registers, a reorder buffer of four entries per lane and the
emission five edges after retirement. Loads enable the whole word. A store lane writes the whole word,
or one element when masked (element 0 on lanes 0 and 2, element 1 on lane 1). Each lane writes its own
data pattern, and the initial word differs from all of them.

.. list-table::
   :header-rows: 1

   * - Property
     - Error when
   * - ownership
     - a bank grants two lanes at one edge, a bank is accessed at the edge of a merge write, or a
       reorder-buffer entry is written while it holds data that has not been emitted
   * - data
     - the word that a load lane reads at g+2 differs from the value that link order gives (every
       retired store, and the older vector's stores when the load is in the younger vector), or a
       younger load is granted while an older store still has a lane pending on the word
   * - order
     - a vector retires out of link order, or two loads retire at one edge
   * - progress
     - the older vector goes more than one edge without a grant or retirement (a bounded-progress
       invariant), or the search reaches a deadlock

Two lanes of one store on one word are applied to the reference in grant order, which is one of the
orders that the interface description allows. The path from the bank read register to ``ld_data`` is
covered by the ownership checks and by its fixed timing, because every lane of a load is written into
its entry by edge t+4 and read at edge t+5.

Without limits the replay search runs far past five minutes, so the traffic is limited: at most two
vectors with an active lane or a response are in use at once, counted from slot entry to five edges
after retirement. All-inactive stores are not limited and can be offered in any cycle, which lets
entry numbers wrap and pointers and memory move between the limited vectors.

Each property was seen to fail once on a broken copy of the model: without the store-order mask, with two
retirements at one edge, with the younger vector retiring first, without the reservation, with two grants by one
bank, with a stale merge element, with an all-inactive vector that never retires, and with emission eight edges
after retirement. The link model failed with the port gating by the synchronized reset alone, with a tag taken
from the younger vector, with a repeated response, with ``req_ready`` always high, with the matrix loaded one edge
late and with an older load blocked behind a younger store.

Bounded replay model
~~~~~~~~~~~~~~~~~~~~

The bounded replay model is a copy of ``model/replay.m`` with ``eco/replay_bounded.patch`` applied, in the
same way as the bounded revision's testbench is made from the base testbench. The patch adds the retry bound
N, the retry count R and the hold of rules 23 to 26, with the checks below, and leaves every other line of
the replay model as it is. A change to the replay model is therefore carried into the copy, and a change
next to a line that the patch touches stops the build (``patch --fuzz 0``) until the patch is redone, so the
two models cannot drift apart. ``make model-bounded`` writes N into the copy and runs it with N = 0, 1 and
2. With N not zero the copy has three payload entries instead of four, because with four the run with N = 1
took 223 s.

R counts retry cycles up to N and then stays there, where the design counts up to 7. R is read only by the
comparison with N, which gives the same result for every N up to 7, so with N = 0 the copy reaches exactly
the base's states. The checker counts the retry cycles of the vector that is O on its own, apart from R, and
only with N not zero.

.. list-table::
   :header-rows: 1

   * - Property
     - Error when
   * - hold at the port
     - the ``req_ready`` register differs from "a payload entry is free and O has had at most N retry
       cycles" (with N = 0 this is the base's term)
   * - hold at the requests
     - a lane presents a request of Y while O has had more than N retry cycles, or does not present one
       that the base presents while O has had at most N
   * - retirement under a hold
     - O has not retired by edge h + L, with L taken at the edge that starts the hold as in the section
       Retirement under a hold (bounded revision)
   * - retirement of every vector
     - O has had more than N+3 retry cycles, or N+6 with masked lanes, that is, it retires after edge
       a+N+4 or a+N+7 (the three lanes' counterparts of a+N+17 and a+N+33)
   * - base properties
     - as in the replay model, unchanged

Every vector becomes O when the vector ahead of it retires, so the last property bounds the wait of every
vector in the model, and no vector starves.

Each new property was seen to fail once on a broken copy with N = 1. The hold at the port failed with
``req_ready`` not gated by the hold, and with R not cleared at retirement. The hold at the requests failed
with Y's requests not removed. The retirement under a hold failed with every store lane reserving its bank (a
store with three whole-word lanes on one word) and with L counting a masked lane once. The retirement of
every vector failed with the bound for masked lanes taken as that for whole-word lanes (a store with two
masked lanes and one whole-word lane on one word, behind the reservation of a masked store). With N = 0, a
hold decided without the term "N not zero" failed the hold at the port in the first retry cycle.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The link model leaves out the lanes, the data and the detail of arbitration, which the replay model
covers. It models the end state of a scan shift and not the shift itself.

The replay model leaves out configuration packets and the hash (the link model checks their order),
resets, masked loads and the zeroing of disabled elements, and masked stores with other element
patterns. The traffic limit excludes every case that needs three vectors with lanes within that window,
for example a younger vector whose two lanes win one bank in turn after a reservation left by a third
vector. Within the limit the older vector never waited more than one edge without progress, and this
figure does not hold for the design as a whole.

The bounded replay model leaves out what the replay model leaves out. N is a constant of each run, because
the replay model has no configuration packets, so the writes of N in rule 27, with vectors in flight or in a
hold, are not modelled. A reset in a hold is not modelled either, because the replay model has no reset.
These are checked by the reference model and the retry-bound checks of the bounded revision's testbench alone.
R never counts past N, so its limit of 7 is not reached, and N is checked at 0, 1 and 2 only. The runs with
N not zero have three payload entries.

Decisions
~~~~~~~~~

The following points are not stated by the cycle rules and were decided for the models.

- Which free payload entry is written is not visible at the ports. The link model keeps the busy
  entries in link order, and the replay model fills them in turn.
- The round-robin pointer counts modulo three. With three lanes this gives the same picks as the
  four-bit pointer of rule 12.
- When both slots are free, the entering vector becomes the older vector.
- "In reset" means the cycle before an edge at which the registers take their reset values, that is,
  the cycle in which the reset tree register is asserted.
- A load that the younger vector presents on a word where the older store vector still has a pending
  lane is a data error, whatever value it would read.
- Reorder-buffer entry numbers, tags and memory contents are renamed or folded after every edge where
  that changes no comparison, to keep the state count small.

Findings
~~~~~~~~

The link model failed with the port gating first specified, in which ``req_ready`` and ``ld_valid`` were gated by
the synchronized reset alone. The minimum reset length lets the synchronizer sample ``rst_n`` low at one edge
only, when the first of the two low edges resolves high. The synchronized reset is then asserted for one cycle,
the tree register for the next, and the registers take their reset values at e+3, so the ports were open again
in cycle e+2 while ``req_ready`` still held its value from before the reset.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - e-1
     - ``rst_n`` is low and the first synchronizer stage resolves high
   * - e
     - ``rst_n`` is still low and is sampled low; a load is accepted
   * - e+1
     - ``rst_n`` is sampled high; the synchronized reset asserts and both ports are forced low
   * - e+2
     - the synchronized reset deasserts and the tree register asserts; the ``req_ready`` register
       loads 1, so the port was high in cycle e+2
   * - e+3
     - a second transfer is accepted, and every register takes its reset value at the same edge

The transfer at e+3 was accepted while the ingress was in reset and was lost. When it was a configuration
packet, the vectors after it were hashed with the zero matrix. In the same sequence a load that retired at e-3
raised ``ld_valid`` in cycle e+2. After a scan shift that left the synchronized reset deasserted, the tree
register asserted and ``req_ready`` or ``ld_valid`` set, the port was high in the first cycle after ``scan_en``
fell. The ports are now gated by the reset tree register as well as by the synchronized reset (section Reset),
and ``model/link.m`` passes with that gating. A reset whose low level is sampled at one edge only stands for the
metastable case in the testbench's reset run.

The replay model found no error. With emission moved to seven edges after retirement it still passes,
and with eight edges a reorder-buffer entry is overwritten before it is read. This agrees with the first
write to a reused entry at edge t+7 in the section Reorder buffer size.

The bounded replay model found no error with N = 0, 1 and 2. With N = 0 it reached the base's 4,086,770 states
and fired the same 13,279,334 rules, so that run takes as long as the base's and has the smallest margin to
the time-out. The bound h + L is reached. With L counting a masked lane once, the check failed on a store with
two masked lanes and one whole-word lane on one word, which retired at edge h + L, one edge after the
shortened bound, because a masked grant reserves the bank for the next cycle.

Physical plan
-------------

Floorplan
~~~~~~~~~

The SRAMs are placed upright (orientations R0 and MY). A 90-degree turn is not allowed, because the transistor
gates of a FinFET macro must run in the same direction as those of the standard cells. An upright
``fakeram_256x64`` is 16.72 um wide and 42.00 um tall, so a slice is at least about 45 um tall. The slice outline
is solved from its synthesis area at 53% starting utilization, counting the SRAMs, and the die from the slice
column at 1.2 times as tall as wide.

The top logic stands in a strip along the west edge, and the eight slices stand in one column east of it, slice 0
at the north, with channels of at most 12 um between them. Lane pair ``2p, 2p+1`` enters the west edge beside
slice ``p`` and leaves the east edge beside it. The arbitration cluster (slots, arbiters, reservations) sits in
the strip at mid-height. North and south edges carry no pins, and every port that switches has a buffer
beside it.

The request bus (1,232 bits) and the read-data bus (2,048 bits) reach every slice. Over a slice the top has only
M7, which runs north to south. The read data therefore runs as one straight M7 line per bit over the column, with
a pin at the same x on the south edge of every slice, interleaved by bit and then bank so that each 32-to-1 select
is local, and each slice's ``rd_local`` pins beside the ``rd_bus`` pins of the same bit. The request bus does not
cross the column. It runs north to south over the strip and enters each slice on its west edge, where the four
16-to-1 selects of the crossbar sit, so the slices' north edges carry no pins. Each request bit has a trunk of its
own in a band of the strip 80 um wide, which ends 8.64 um west of the column, and a tap buffer on that trunk
beside each slice's pin. The trunks are spread over the band in the pins' north-to-south order with a stride of
nine. Left to their Steiner trees, all trunks would run along the slices' west edges, where a slice row's 1,282
pins already need about half of the horizontal tracks. During global placement the band and the channels over the
column are kept free of other cells, so that the arbitration cluster stands west of the band and the channels
hold the read-data repeaters.

Both buses are repeated by the floorplan, not by repair on estimated wires. Each read-data bit has a driver in
the channel below its source slice, beside the ``rd_local`` pin, a repeater in every second channel along its M7
line, counted from the source in both directions, and a tap beside every slice's ``rd_bus`` pin, in the channel
below that slice. A slice's ``rd_bus`` pin carries 6.8 fF in its timing view, most of it the slice's own wire to
an input buffer that its placement put up to 38 um from the pin, so the taps keep that load off the line.
Each request trunk has a driver at mid-height, in the channel between slices 3 and 4, which drives the taps of
slices 2 to 5, and a repeater in the channel between slices 1 and 2 and in the one between slices 5 and 6 for the
two outermost taps on each side. The cells are placed by pin query before global placement, packed into the
channel rows nearest their pins, and stay fixed through the rest of the flow, with the nets that they drive
marked dont_touch. The
arbitration loop's registers and the logic on paths between them are bound to a square sized from their cell
area at the placement density. After a first global placement the registers are moved into that square about
their median position, keeping their order in x and in y, and stay fixed while a second, incremental placement
draws the logic in after them. The loop's logic takes the SLVT flavour before any upsizing. At 53% starting utilization a slice
is only about 190 to 200 um wide, which gives about 3,000 M7 tracks, fewer than the 3,280 bits of both buses. With
the request bus over the strip, 2,048 bits and the power columns use about three quarters of them. The top's
global route lowers the M7 adjustment over the slice column and records the M7 overflow of every run.

The slice abstract leaves M6 open, so the top closes M6 over each slice with a cover of its own. The cover leaves
a window on the track of each M6 signal pin on the east and west sides, 0.072 um wider than the pin on either
side, which is the spacing that M6 asks from wide metal. For the global router the cover also reaches 0.669 um
past both sides. The detailed router can place no M6 of another net within 0.099 um of the cover (the spacing
and half of a VIA67's 0.054 um M6 pad), and the global router closes an M6 edge between two of its 0.57 um cells
only where a blockage reaches into both, so the keep-out is one cell wider than that distance. The detailed
router gets the cover over the slice alone, and a net whose guides still drop from M7 within 0.099 um of a side
gets those guides widened outward by a cell (run record 34).

The top's rows are filled after routing. Stretches of a row that are empty over 0.216 um on both sides of them
take the platform's decap cells, and the margins and every shorter gap take filler cells. The margin keeps the
decaps' M1 obstructions away from the router's vias on cell pins; the top routes no signal on M1. Much of the
strip holds no logic, and with filler cells alone the final database held 4,137,038 of them (run record 29); with
the decaps first it holds 633,037 fill cells (run record 31).

Power grid
~~~~~~~~~~

The slice carries its supply on M6 straps, one VDD and one VSS every 5.4 um, fed from its M5 straps and rails.
The top's M7 columns, a VSS and a VDD strap each, stand over the slice column on a 20.16 um pitch, nine to a
slice, and join M8 and M9, on which the supply enters. The slice abstract gives each M6 strap as one pin rect
under each column, 81 rects per net, the outer two reaching the strap's ends, and each rect must carry a via array
from its column. Whole straps are not given as pins, because the top's IR analysis takes a block's current into
each pin rect at one node in its middle, which put a slice's current on its centre column alone.

Over the logic, the top's rails join its M5 straps, a pair every 10.08 um, and its M7 columns, by via stacks at
every rail. A column's stacks, one every 0.27 um along it, leave no M3 track free over a band 0.8 um wide. In the
arbitration loop's square, the densest placement on the die, the columns have no stacks onto the rails, and the
rails there are fed from the M5 straps alone; the columns keep their vias onto the M6 straps. The detailed route
stage takes the stacks out (``flow/scripts/top_loop_stacks.tcl``), because run 46's route kept its markers along
one column in that square (run record 47).

Clock tree
~~~~~~~~~~

The clock enters at the west pin at mid-height. The slices hang on a distribution of their own: a buffer beside
the pin, a repeater halfway across the strip, and a trunk just west of the column that splits in halves and pairs
at the midpoints of the slices' clock pins, with a buffer beside each slice's ``clk`` pin. Every slice passes the
same buffers and the same length of wire. Each slice has its own tree below its pin, with the SRAM clock pins on
the register tree.

The top's registers and clock gates form a tree of their own below a root delay, which is sized so that their
mean latency at SS matches that of the slices' port registers, the slice pin's latency plus the slice's own tree.
The slices' own trees are longer at SS than the top's buffers in proportion, so at FF the top's registers are
clocked somewhat ahead of the slices' (run record 19). Leaf nets span about 20 um at most.

Wire estimates
~~~~~~~~~~~~~~

Until extraction, every stage times its wires from an estimate. The placement and clock tree stages take each
net's Steiner tree at one resistance and capacitance per micron for signal nets and one for clock nets. The route
stage takes the global route at one value per routing layer, and its clock nets go by their layers as well. The
slice uses the platform's values, with clock nets at those of M5. The top reads its own after them
(``flow/scripts/top_layer_rc.tcl``):

.. list-table::
   :header-rows: 1

   * - Layer or nets
     - Top (ohm/um, fF/um)
     - Platform (ohm/um, fF/um)
   * - M2
     - 39.5, 0.147
     - 46.2, 0.185
   * - M3
     - 40.4, 0.180
     - 36.3, 0.154
   * - M4
     - 23.1, 0.156
     - 20.3, 0.189
   * - M5
     - 23.7, 0.172
     - 19.3, 0.172
   * - M6
     - 22.8, 0.208
     - 11.9, 0.176
   * - M7
     - 13.9, 0.216
     - 12.5, 0.147
   * - signal nets, placement
     - 33.4, 0.188
     - 32.3, 0.173
   * - clock nets, placement
     - 31.4, 0.123
     - 19.3, 0.172

Each layer's capacitance is the least-squares fit of the extracted capacitance of the nets on the worst 2,000
setup paths at SS of a routed top (run 32) to their global-route length on each layer. Its resistance is the same
fit of the extracted resistance, raised by 30%, because at equal totals the delay calculator gives a global-route
network about a third less wire delay than the extracted network of the same net. The placement values are
those nets' extracted totals divided by their global-route length, with the same 30% on signal resistance.
The read-data spine's extracted capacitance per micron is 47% above the platform's on M7, most of it coupling
to the neighbouring spine bits.

On that route the estimate still reads the worst setup 42 ps better than extraction at SS (-27.8 against -70.2
ps), more than the route stage's setup margin of 10 ps covers (run record 33).

Derived sizes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - SRAM area per slice
     - 2,809 um2
     - four macros of 16.72 x 42.00 um
   * - slice height
     - at least 45 um
     - an upright SRAM and a row above and below it
   * - M7 tracks needed over the column
     - 2,048
     - the read-data bits; the request bus runs over the strip
   * - slice outline
     - 166.32 x 49.68 um
     - 1,348 um2 of cells, 91 um2 of scan growth and 2,809 um2 of SRAM at 52.9%, 180 rows
   * - M7 tracks over a slice
     - 2,598
     - 166.3 um at 64 nm; the read data and the power columns take about 83%
   * - slice column
     - 501.4 um tall
     - eight slices, seven channels and two margins
   * - die
     - about 418 x 501 um
     - 1.2 times as tall as wide
   * - top strip
     - about 241 um wide
     - the die width less the column and its east margin
   * - read-data driver, repeaters and taps
     - BUFx12f, 2,048 drivers and 4,608 repeaters, and 16,384 BUFx3 taps
     - slice 0 to slice 7's pin in 244 ps at SS with slews of at most 27 ps at the pins, against the column's share
       of 280 ps and the inputs' 150 ps. With the pins on the line instead of behind taps the same spacing takes
       310 ps with slews of 135 ps, and a repeater in every channel 357 ps. With taps, a repeater in every
       channel takes 281 ps and one in every third 246 ps.
   * - request trunk driver and repeaters
     - BUFx12f, 1,232 drivers and 2,464 repeaters
     - 115 ps from the driver to the outermost tap with the trunk on M5, 110 ps on M7, with slews of at most 91 ps
   * - arbitration loop bound
     - a 64 um square
     - 2,043 registers and 18,285 logic cells, 2,461 um2 after synthesis, at the placement density of 0.60

The die, channels and strip are set by the first top floorplan and recorded in its run record.

The line figures come from the repeated-line model (``flow/scripts/repeater_line.py``), which times each line in
OpenSTA at SS with the kit's LVT Liberty and the 5% late derate, with M7 at 10.7 ohm and 0.216 fF per um and M5 at
18.2 ohm and 0.172 fF per um (the fit to the extracted route of run record 33), 80 ohm for each via stack, and
6.8 fF at each slice pin, as the slice's slow view gives it. Each request tap is a BUFx2 with 0.5 fF of its own pin.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - ``req_`` inputs, mode ``func``
     - 450 ps input delay
   * - ``req_ready``, mode ``func``
     - 500 ps output delay
   * - ``ld_`` outputs, mode ``func``
     - 560 ps output delay
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the SRAM, which has a typical view only
   * - SLVT cells
     - at most 32% of cells
   * - static IR drop
     - 1.0% of the supply in a slice and 2.0% at the top, with 2.5 mW for each SRAM

Port delays count from the mean clock arrival at the port registers, not from the clock pin, so the clock
insertion delay is not part of any port budget. Every top input is driven by a ``BUFx4`` and every output carries
5 fF.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is registered on the other side of the boundary, and each budget splits the cycle between the
two levels at the slice pin, counted from the slice's mean clock arrival at its registers at SS. The budgets of
the inputs are set from the top's latest arrivals, routed in run 32 and placed with the designed repeaters, with
a margin above them, and the slice is closed against them and signed off on them (runs 42 and 44). The output budgets leave the top its
share. Flat timing checks both sides of every interface against these figures on the final netlists of both
levels (``make flat-timing``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Top's side
   * - ``lane_*`` in
     - 700
     - arrival 692 routed (run 32, before the trunk drivers), 612 placed (run 45)
   * - ``grant_*``, ``emit_*`` in
     - 580
     - arrival 558 routed (run 32)
   * - ``ret_*`` in
     - 400
     - from the return stage's register beside the slice's ``ret_`` pins
   * - ``rst_n``, ``scan_in`` in
     - 150
     - 51 + 0.6 x 50 from registers beside the slice
   * - ``scan_en`` in
     - 650
     - the top's input budget of 450 plus 0.6 x (30 + 247)
   * - ``rd_bus`` in
     - 600
     - arrival 586 placed (run 45)
   * - ``rd_local`` out
     - 800
     - the column and the receiving slice
   * - ``ld_data``, ``scan_out`` out
     - 580
     - the top's ``ld_`` budget of 560 plus 0.6 x 30

The budgets are handed over with the design in these constraints.

Every data input of the slice also has an input slew budget of 150 ps. The slice's timing views give each input a
single setup and hold figure, which hold for any slew at the pin from none to that budget (setup taken at the
budget, hold at no slew), and they carry the budget as the pin's slew limit, so that the top's repair keeps every
slice input within it (run record 30). Before, the views took both at no slew, and were up to 27 ps optimistic in
setup for a slow edge at the pin (run record 28).
