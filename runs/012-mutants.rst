Run 012: the surviving mutants
==============================

The sign-off draws 30 mutants over all modules and 20 more in the control logic, and the
testbench must catch 85% and 70% of them. Run 007 caught 26 of 30 and 18 of 20. The six
survivors were argued equivalent in the records, with no test or proof behind the argument.

One of them was a real gap in the testbench. Control mutant 107 holds the cfg reset asserted
(``rtl/egc.sv:57``, ``cfg_reset`` stuck at 1), so ``cfg_rdata`` stays at 0 and no transfer
completes correctly. The monitor only compared read data while ``cfg_ack`` was high after a read,
and the flush run, the first to touch the register port, never read back. The monitor now
checks what the interface specification (Register transfer) states: ``cfg_rdata`` changes only
as ``cfg_ack`` rises and keeps its value between transfers, and a write returns 0. On the mutant
the flush run fails at once:

.. code-block:: text

   ERROR at 44.540 ns: cfg_rdata changed from 00000000 to ffffffff with cfg_ack 0, not as cfg_ack rose

Survivors
---------

The other five still survive in run 013. For each we read the RTL and give the argument why no
port can see it. These arguments are not proofs.

.. list-table::
   :header-rows: 1
   :widths: 10 18 32 40

   * - Mutant
     - Place
     - Change
     - Why no port sees it (argued)
   * - 1 (all)
     - ``egc_sort.sv:358``
     - ``merge_count`` loads the batch count of the merging parity in every cycle, not
       only at ``merge_start``
     - ``merge_count`` is read only at ``merge_done``. The batch of the same parity
       cannot close again before then, because ``runs_free`` is set only at
       ``merge_done``, so the value is the same
   * - 3 (all)
     - ``egc_ingress.sv:285``
     - ``close_count`` loads in the cycles without a fourth beat or an immediate close,
       and no longer in those cycles
     - The sort samples ``close_count`` only with ``close``. The value loaded in the
       cycle before holds the arrival of the same lookup, and at a flush on a lookup
       boundary it equals the batch count if the write queue holds no earlier lookup
   * - 22 (all)
     - ``egc_gather.sv:264``
     - ``step[1]`` set when the engine goes idle
     - ``step`` matters only while ``active``, and every start clears it. While idle it
       reaches only the parking read address, with the read enable off
   * - 25 (all)
     - ``egc_sort.sv:628``
     - five terms dropped from ``u_sort.busy``
     - ``busy`` reaches a port only through STATUS bit 1, the OR of every unit's
       ``busy``. In the dropped states the batch is still parked, so ``u_park.busy`` is
       1
   * - 95 (control)
     - ``egc_sort.sv:286``
     - the B-side merge read is always requested
     - An extra read loads ``head_b`` only after run B is used up. That word reaches
       the merge only at the closing step of a pass, and the first step of the next
       pass drops it unwritten

The argument for 3 rests on an assumption about the parking write queue at a flush that we have
not checked. It is the most likely of the five to be visible at the ports, and a directed flush
with the queue held back by gather reads is the test to write next.

Equivalence proofs of the mutated RTL against the frozen RTL were tried for 3, 22 and 95 in
scratch builds, on the whole block or with the units outside the mutant's reach as boxes
compared at their pins. None was decided:

=======  ================================================  ====  =================================
Mutant   Scope                                             Exit  Result
=======  ================================================  ====  =================================
3        whole block, SRAMs as boxes                       2     wall budget of 900 s used up
3        ingress and sort, three settings of clocks and    2     no relation between the registers
         reset                                                   found (544 s)
22       whole block, SRAM models                          2     wall budget of 900 s used up
22       gather and parking, SRAM models                   2     wall budget of 1,500 s used up
95       sort alone, SRAM models                           1     a difference at a box pin, the
                                                                 list read data into the gather
=======  ================================================  ====  =================================

Exit 2 is no answer. The difference for 95 came with the ingress as a free box, which may send
``close`` and ``close_count`` values that the real ingress never sends, and its trace was not
read, so it shows neither a real difference nor equivalence. Each proof needs an invariant
beyond matching registers (for 3, ``close_count`` tied to the head entry's arrival over two
cycles, for 22, ``step`` equal whenever ``active`` is 1), which the checker did not find within
its budget. The scratch job files were not kept in the repository, because none gave a result.

Figures
-------

==================================  ======================  ======================
Figure                              Run 007                 Run 013
==================================  ======================  ======================
Mutants caught, all modules         26 of 30 (86.7%)        26 of 30 (86.7%)
Mutants caught, control logic       18 of 20 (90%)          19 of 20 (95%)
Limits                              85% and 70%             85% and 70%
==================================  ======================  ======================

The draw is the same in both runs. Mutants 99 and 108 in the control draw are replaced by the
sign-off as proved to change no output.

What is left open
-----------------

Five survivors have neither a killing test nor a proof. The bars are met, but the item is open
until each gets one or the other.
