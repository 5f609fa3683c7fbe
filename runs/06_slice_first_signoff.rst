First routed slice and its first sign-off run
=============================================

``make vmu_slice-final`` at commit 52718b8 without the ECO stage, 6 threads, then
``signoff run signoff/vmu_slice.toml --out build/signoff/vmu_slice``. The slice gets its own tree from the west
``clk`` pin, with each SRAM clock pin on the register tree, then repair at SS and FF together, global route on M2
to M6, detailed route, fill and a GDS streamed by KLayout with the kit's cells kept as instances.

.. image:: 06_slice_first_signoff.png

Clock tree and hold margin
--------------------------

The tree builder took the 18 clock gates as macro sinks on a tree of their own and the 1,248 flops on the
register tree. With the SRAM clock pins joined straight to the gates' leaf net, the long pin wires delayed the
gates and the worst hold at FF fell to -130 ps. Joined to the nearest register leaf, each SRAM was clocked
50 ps after the request register that drives its address (188 against 138 ps at FF). Each SRAM now has a buffer
of its own fed from the net that clocks that register's gate, and arrives within the flops' spread.

The first hold repair, with a 15 ps margin, stopped before it had finished::

    [INFO RSZ-0032] Inserted 2368 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Counted before repair, 1,600 pins of the flops and SRAMs were under 15 ps of hold slack at FF against 830 under
5 ps, most of them scan inputs. The margin was set to 6 ps, which covers the 4 to 6 ps that a slice loses in flat
timing, and repair then inserted 1,115 buffers and met hold.

Routing
-------

Global route had no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              145015         65380           45.08%             0 /  0 /  0
    M3              184612         75124           40.69%             0 /  0 /  0
    M4              143767         53605           37.29%             0 /  0 /  0
    M5              166603         24659           14.80%             0 /  0 /  0
    M6              134560         61001           45.33%             0 /  0 /  0

Detailed route went from 4,606 violations after its first pass to none after the seventh. Sign-off found no
router or DRC marker and passed LVS, with the SRAMs as black boxes.

Sign-off result
---------------

The verdict was ``SIGNOFF FAIL``, with 17 checks passed. The failing items, as printed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ``gatesim``, ``power``, ``ir``
     - ``BENCH FAIL cycle 41: ld_data lane 0 element 1 is 23a7, model 23a3``
     - stale ``scan_out`` ties
   * - ``equiv``, ``rtl``
     - 2 of 384 outputs differ (``ld_data[18]``, ``rd_local[249]``)
     - stale ``scan_out`` ties
   * - ``structure``
     - drivers that can fight on ``scan_out[0]``, ``scan_out[1]``
     - stale ``scan_out`` ties
   * - ``parasitics``
     - 384 of 15,896 loaded nets with no or partial parasitics, at SS, TT and FF
     - port nets named like their registers
   * - ``clocks``
     - clock pin slew 102.55 ps at TT (limit 60), 119 of 1,248 pins over
     - long leaf nets
   * - ``slack``
     - setup -13.7 ps at SS (3 endpoints), hold -1.9 ps at FF (2 endpoints)
     - no repair after routing
   * - ``electrical``
     - slew 330.8 ps at ``place489/A`` (limit 320), 3,293 ports with no buffer
     - weak ``OR3x1`` on a long net, no input buffers
   * - ``record``
     - no row for ``vmu_slice`` in ``runs/signoff.csv``
     - first run

The chain stitch moves each ``scan_out`` port onto its chain's last flop but leaves the tie cell and buffer that
held the port low, on a net that still has the port's name. Written as Verilog, that net joins the port net, so
the tie drives the last flops' outputs (``ld_data[18]``, ``rd_local[249]``) low. The final stage now removes the
dead tie and buffers.

Every output register has the name of its port (``rd_local[132]``), and so does the port net. The extracted SPEF
names internal nodes of that net ``rd_local[132]:10``, which the reader takes for a pin of the register::

    [WARNING STA-1652] build/vmu_slice/6_final.spef line 225864, pin rd_local[132]:10 not found.

The final stage renames such port nets (``port_rd_local[132]``).

The worst leaf nets were the gates' leaf ``clknet_leaf_0_clk``, 107 x 27 um with two SRAM branches on it, and
register leaves under the reorder-buffer gates. The tree builder had clustered the gates across 84 um. Leaf
clusters are now held to 20 um, two gates or ten flops each, and each SRAM buffer stands at the leaf buffer and
drives the long wire itself.

The three setup misses are one path, ``ret_bank[7]`` through an ``AND5x1`` and an ``OR3x1`` (317 ps slew) into the
reorder-buffer entries, which global route had timed at +10.9 ps. A timing ECO on the extracted routed wires was
added ahead of fill.

Not checked
-----------

The missing input buffers belong to placement and were not changed here. The slice views were not written from
this database.
