Paca-VMU interface
==================

Paca-VMU takes vectors and configuration packets from the load-store unit over one valid/ready link on its west
edge, and returns load data to the register file's write port on its east edge without backpressure. The cycle
rules behind every statement here are in the specification (Paca-VMU specification, section Cycle rules).

Top ports
---------

Lane ``l`` of a per-lane bus occupies bits ``[W*l+W-1 : W*l]``, where W is the lane's field width.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     - west
     - clock, 900 MHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - 1
     - in
     - west
     - reset, active low, asynchronous at the port
   * - ``req_valid``
     - 1
     - in
     - west
     - a transfer is offered
   * - ``req_ready``
     - 1
     - out
     - west
     - a transfer is accepted at the next edge if ``req_valid`` is high
   * - ``req_config``
     - 1
     - in
     - west
     - 1 for a configuration packet, 0 for a vector
   * - ``req_store``
     - 1
     - in
     - west
     - 1 for a store vector, 0 for a load vector
   * - ``req_tag``
     - 6
     - in
     - west
     - returned with the load's response as ``ld_tag``
   * - ``req_addr``
     - 16 x 13
     - in
     - west
     - word address of each lane
   * - ``req_data``
     - 16 x 64
     - in
     - west
     - store data of each lane; the matrix in a configuration packet
   * - ``req_enable``
     - 16 x 4
     - in
     - west
     - element enables of each lane, bit e for bits ``16e+15`` to ``16e`` of the word
   * - ``ld_valid``
     - 1
     - out
     - east
     - a load response
   * - ``ld_tag``
     - 6
     - out
     - east
     - the response's tag
   * - ``ld_data``
     - 16 x 64
     - out
     - east
     - the response's data, lane by lane
   * - ``scan_en``
     - 1
     - in
     - west
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - 16
     - in
     - west
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - east
     - scan chain outputs

All outputs are driven by registers. ``req_ready`` and ``ld_valid`` are their registers ANDed with the
synchronized reset and the reset tree, and every other output comes straight from a register.

Link protocol
-------------

A transfer is accepted at a rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both high. While
``req_ready`` is low, the load-store unit may hold, change or withdraw its offer. ``req_ready`` does not depend on
``req_valid`` in the same cycle.

A vector is a load or a store of up to 16 words. A lane whose four enables are all zero is inactive and makes no
access. A load lane returns the enabled elements of its word and zero in the others. A store lane with all four
enables set writes the whole word, and a store lane with some of them set writes only the enabled elements (a
masked store). ``req_data`` of a load is ignored.

A configuration packet carries the matrix in lane 0's ``req_data[39:0]``, and in the bounded revision also the
retry bound in lane 0's ``req_data[42:40]``. Every other field of it, including ``req_store``, ``req_tag``,
``req_addr`` and ``req_enable``, is ignored, and it causes no response.

Every load vector causes exactly one response, in the order in which the loads were accepted, unless a reset
intervenes. A response raises ``ld_valid`` for one cycle with ``ld_tag`` equal to the load's ``req_tag``. Lane l of
``ld_data`` is the lane's word with its disabled elements zero, or zero for an inactive lane. ``ld_tag`` and
``ld_data`` keep their values in cycles without a response. ``ld_tag`` is zero after reset, and ``ld_data`` is
unspecified after reset until the first response. With edge e the first at which ``rst_n`` is sampled low,
``ld_tag`` and ``ld_data`` are unspecified in cycles e+1 and e+2, and from edge e+3 ``ld_tag`` is zero. Store
vectors cause no response.

Timing at the ports
-------------------

A load accepted at edge 0 into an empty replay queue that meets no conflict raises ``ld_valid`` at edge 7, and so
does a load in traffic in which no vector meets a conflict. A load retires no earlier than the edge after the vector
ahead of it, and a lane of the younger vector requests only once the older vector's lane of the same number has
been granted. Behind a conflict the latency is therefore bounded only by the traffic ahead: a vector whose 16 lanes
hit one bank needs 16 arbitration cycles, and the loads behind it return later by as much. The 8 cycles of the
latency requirement hold for traffic without conflicts. With ``req_valid`` held high, one vector is accepted in
every cycle while no vector meets a conflict.

Configuration register
----------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Written by
     - Function
   * - hash matrix M
     - 5 x 8
     - 0
     - configuration packet, lane 0 ``req_data[39:0]``, row r in bits ``8r+7`` to ``8r``
     - ``bank[r] = addr[r] XOR parity(M[r] AND addr[12:5])``, row ``addr[12:5]``
   * - retry bound N, bounded revision only
     - 3
     - 0
     - configuration packet, lane 0 ``req_data[42:40]``
     - the retry cycles that the older vector may take before a hold, 0 for no bound

Retry bound (bounded revision)
------------------------------

The bounded revision holds the younger vector back once the older vector in arbitration has had more than N
retry cycles (Cycle rules 24 and 25). A retry cycle is one in which the older vector exists and does not retire at
its closing edge, whatever it lost to. While the hold is in force, ``req_ready`` is low and the younger vector's
lanes present no requests. The hold ends at the edge at which the older vector retires. With N = 0, the reset
value, there is no hold and the bounded revision behaves at every port exactly as the base.

The table gives the port timing for a vector that becomes the older one at edge a and has not retired by edge
a+N+1, with N constant and not zero. A vector becomes the older one at the edge at which it enters an empty queue
or at which the vector ahead of it retires. Its cycles as the younger vector do not count.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - a
     - the vector becomes the older one, and cycle a is its first cycle in arbitration as the older vector
   * - a+N+1
     - ``req_ready`` loads 0, and the younger vector's lanes stop requesting from cycle a+N+1
   * - a+N+2
     - first edge at which a transfer is refused because of the hold
   * - r
     - the older vector retires, its payload entry is freed and ``req_ready`` loads 1. The younger vector becomes
       the older one and requests from cycle r
   * - r+1
     - first edge at which a transfer can be accepted again
   * - r+5
     - ``ld_valid`` with the older vector's tag, if it is a load

``req_ready`` may already be low when the hold starts, because all four payload entries are busy. Both kinds of
transfer are refused during a hold, and an offer held through it is accepted at edge r+1. The edge by which the
older vector retires is derived in the specification (Paca-VMU specification, section Retirement under a hold
(bounded revision)).

A configuration packet is applied while vectors ahead of it may still be in arbitration. If it is applied at edge
t, the new N governs the hold from cycle t+1 on, for those vectors as well, and the older vector's retry count is
kept. Writing 0 ends a hold after cycle t, so ``req_ready`` can rise at edge t+1. A reset clears N and the count
with every other register and ends a hold, and ``req_ready`` then follows the reset sequence of the
specification.

Requests that meet on one word or resource
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two lanes of one load on one word
     - both return the word
   * - two lanes of one store on one word, full-word enables
     - the word holds one of the two lanes' data; which one is free
   * - two lanes of one store on one word, masked, overlapping enables
     - each element enabled by both lanes holds one of the two lanes' data, which one is free; each element
       enabled by one lane holds that lane's data
   * - two lanes of one store on one word, masked, disjoint enables
     - both lanes' elements land; elements enabled by neither keep their value
   * - a store, then a load of the same word in a later vector
     - the load returns the store's data, including when both are in arbitration together
   * - a load, then a store of the same word in a later vector
     - the load returns the data before the store
   * - a store, then another store of the same word in a later vector
     - the later store's enabled elements overwrite the earlier's
   * - masked stores to one word in two vectors, overlapping enables
     - the later vector's data in the elements that it enables
   * - a configuration packet between vectors
     - vectors accepted before it use the old matrix and vectors after it the new one. Words stay in place
       physically, so a word written under the old matrix is seen at the address that maps to the same bank and
       row under the new one
   * - a lane whose bank is reserved by a masked store granted in the previous cycle
     - the lane loses and competes again in the next cycle; this counts as a conflict for latency
   * - two lanes on one bank, different words
     - one lane per cycle, in round-robin order from the bank's pointer
   * - lanes of a younger load on banks where the older load still has lanes pending, bounded revision
     - they compete in round-robin order. With N not zero, once the older vector has had more than N retry
       cycles, they wait until it retires
   * - a configuration packet that writes N while vectors ahead of it are in arbitration, bounded revision
     - for a packet applied at edge t, the new N applies to them from cycle t+1, with the retry count reached so far
   * - a reset while transfers are in flight
     - every load not yet returned is lost; each lane of an unfinished store holds its old or new word, as the
       specification's section Reset states

Slice ports
-----------

Edges in this table count from edge g, at which the top registers a grant, and edge t, at which a vector retires.
All slice inputs are driven by top registers, and all slice outputs by slice registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     - west
     - clock, at the middle of the west edge
   * - ``rst_n``
     - 1
     - in
     - west
     - synchronous reset, active low, from the top's reset tree; one edge low clears every register of the slice
   * - ``lane_row``
     - 16 x 8
     - in
     - west
     - row of each lane's presented request, loaded at edge g
   * - ``lane_data``
     - 16 x 64
     - in
     - west
     - store data of each lane's presented request
   * - ``lane_enable``
     - 16 x 4
     - in
     - west
     - element enables of each lane's presented request
   * - ``lane_store``
     - 16
     - in
     - west
     - 1 where the lane's presented request is a store
   * - ``grant_valid``
     - 4
     - in
     - west
     - bank k of the slice granted a lane at edge g
   * - ``grant_lane``
     - 4 x 4
     - in
     - west
     - the granted lane of bank k
   * - ``ret_valid``
     - 2
     - in
     - west
     - registered at edge g+3: lane j's word is written into its reorder buffer at edge g+4
   * - ``ret_bank``
     - 2 x 5
     - in
     - west
     - the bank (0 to 31) whose read register holds lane j's word
   * - ``ret_slot``
     - 2 x 2
     - in
     - west
     - the reorder-buffer entry for lane j
   * - ``emit_valid``
     - 1
     - in
     - west
     - registered at edge t+4: ``ld_data`` loads at edge t+5
   * - ``emit_slot``
     - 2
     - in
     - west
     - the reorder-buffer entry to emit
   * - ``emit_active``
     - 2
     - in
     - west
     - lane j was active in the emitted load; otherwise its ``ld_data`` loads zero
   * - ``rd_bus``
     - 32 x 64
     - in
     - south
     - the read registers of all 32 banks
   * - ``rd_local``
     - 4 x 64
     - out
     - south
     - this slice's four bank read registers, loaded at edge g+3 after a load's read and holding their value at
       every other edge, after full and element-masked stores too; unspecified from reset until the bank's first
       load
   * - ``ld_data``
     - 2 x 64
     - out
     - east
     - response data of lanes 2p and 2p+1, loaded at edge t+5 after an emit and held otherwise; unspecified from
       reset until the first emit
   * - ``scan_en``
     - 1
     - in
     - west
     - scan shift enable
   * - ``scan_in``
     - 2
     - in
     - west
     - the slice's two chains
   * - ``scan_out``
     - 2
     - out
     - east
     - the slice's two chains

Lane j of slice p is lane 2p+j of the top, and bank k of slice p is bank 4p+k. The top connects slice p's
``rd_local`` bank k to field 4p+k of every slice's ``rd_bus``, the slice's own included. The top never grants bank
k at edge g+1 after an element-masked store was granted on it at edge g (cycle rule 11), and the slice's merge
relies on that, because a second access would change the row before the merged word is written at edge g+3.
