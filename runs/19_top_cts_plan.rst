Top clock tree to the physical plan
===================================

``make build/paca_vmu/4_cts.odb`` at commit 91aa946, 8 threads, on a new synthesis and placement. The RTL has lost
the arbiters' 32 pointer gates (review item S6) and gained a gate for each lane of each ingress entry (S7), so the
top has 123 clock gates, none of which clocks more than 81 registers. Placement met setup by 0.2 ps with an ideal
clock.

Cause
-----

In run 18 the tree builder took the slices as sinks with the 313 ps of their own tree, and balanced that with
delay chains spread through the register tree. The top's registers came out 100 ps after the slices' port
registers and 744 ps after the clock pin on average. A trial on run 17's placement then showed two more faults of
the tree builder's own tree. It hung each ingress entry's 1,306 registers six levels below their gate, against one
or two below the other gates, and clocked those input registers up to 110 ps after the mean that the input
budgets count from. It also left sparse groups (the issue lanes' payload registers, the slice reset registers in
the channels) on upper branch nets, with clock-pin slew up to 180 ps at SS.

Fix
---

The slices now hang on a distribution of their own, built by script: a BUFx24 beside the clock pin, a repeater
halfway across the strip, a trunk 4 um west of the column that splits in halves and pairs at the midpoints of the
slices' clock pins, and a BUFx12 beside each slice's pin. Every slice passes the same six buffers and the same wire.
The tree builder sees only the top's registers and gates. Every clock pin over 65 ps at SS then gets a leaf
buffer (17 of them), and BUFx12s are added one at a time at the root of the register tree until its registers are
clocked with the slices' port registers at SS.

::

    leaf_buffers 17 root_delay_buffers 8
    slow slice_pin_ps 331.7 slice_registers_ps 645.0 top_registers_ps 643.1 top_minus_slice_ps -1.9
    fast slice_pin_ps 204.2 slice_registers_ps 367.6 top_registers_ps 348.3 top_minus_slice_ps -19.3

The first run of this stage balanced the mean of both corners with one more root buffer, which put the top's
registers 22.9 ps after the slices at SS. It ended at -32.6 ps setup on paths from the top into the slices, which
bind at SS, while their hold at FF had 32 ps to spare, so the balance was moved to the slow corner alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure at SS, estimated wires
     - Run 18
     - Run 19, both corners balanced
     - Run 19, SS balanced
   * - setup WNS before repair (ps)
     - -111.7
     - -77.1
     - -53.6
   * - setup WNS after repair (ps)
     - -55.4
     - -32.6
     - -7.8
   * - setup TNS after repair (ps)
     - -181.7
     - -124.9
     - -7.8
   * - hold WNS after repair (ps), SS and FF
     - -91.2, -75.3
     - -21.8, -22.7
     - +8.4, +5.8
   * - mean latency of the top's registers (ps)
     - 744
     - 668
     - 643
   * - worst clock-pin slew (ps)
     - 179.2
     - 59.0
     - 59.0
   * - setup repair (minutes)
     - 47
     - about 20
     - about 20

The one setup miss left is ``u_return.g_return_stage[3].g_slice[7].bank_register[9]`` to ``u_slice_7/ret_bank[9]``
(-7.8 ps). With scan_en released, hold repair left -10.6 ps at ``u_reset_sync.first_stage/SE``. The clock gating
check on the ingress lane gates' enables from ``req_valid`` read -28.4 ps before repair, with 307 ps of slew at a
gate's enable, and is within the repaired setup figure.

.. image:: 19_top_place.png

Not checked
-----------

The figures come from estimated wires. The clock-pin limit of sign-off is 60 ps at TT, and the routed slice read
about as much at TT in sign-off as at SS in its own report, so 59.0 ps at SS leaves no margin. The top's ports have
no buffers, which sign-off's electrical check asks for.
