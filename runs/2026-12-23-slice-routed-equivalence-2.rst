Equivalence of the routed slice netlist, second record
======================================================

The routed slice netlist of e46f7b4 (``build/slice/final.v``, sha256 b895c962ee8c) is now proved equal to the
RTL through its placed netlist (``3_place.v``, sha256 151b2831ab88). The jobs of the first record
(``runs/2026-12-23-slice-routed-equivalence.rst``) ended without an answer after about 1,300 s each. All runs
below were made on two threads (CPUs 11-12) with the netlists of that build, and the times are those of the
equivalence checker's own step.

Cause
-----

The three netlists carry the same 23,520 register names, and every register has the same clock gate, enable
source and scan path in each of them. They differ in the clock gates: the clock-tree stage makes a copy of a
clock gate for every 30 registers, so the slice goes from 100 gates to 939. The equivalence checker takes the
latch inside each gate for a register. The 839 copies have no partner in the RTL's reference, and the 11,492
registers clocked through gates then find no partner either (10,430 unpaired in the report below).

- ``4_cts.v`` against the RTL, with the job that proves the placed netlist, ended without an answer after
  289 s with 10,430 registers unpaired. The routing stage is therefore not the cause.
- A scratch copy of ``4_cts.v`` with every copy merged back into its original gate was proved in 40 s (a copy
  of ``final.v`` treated the same way in 36 s). This copy only locates the cause and proves nothing about the
  layout.
- The option that allows gate copies is meant for registers paired by name. The RTL job frees the registers,
  so the first record's second job ended as its first had.

Neither the scan stitching nor the hold buffers, nor a setting of the reset, is involved.

Fix
---

A stage after placement is proved against the placed netlist, with the registers paired by name and the gate
copies allowed. The placed netlist is proved against the RTL as before, so the chain RTL = placed = routed
holds. ``make equivalence-slice EQUIVALENCE_STAGE=final`` (and ``=4_cts``) runs both jobs and fails unless both
end in a proof. The second job compares every pin of each register and gate, so scan_en is left free and the
scan outputs are compared too. It states one assumption, that copies of a clock gate power up alike. The settings
are in ``tools/README.rst``.

The planted fault of the placed check, the output buffer of ``partial_valid`` turned into an inverter, is now
also applied to the routed netlist (``make equivalence-slice-routed-bad``). With gate copies allowed, the checker
ends a real difference as no answer rather than as a difference, naming ``partial_valid`` as the point that
differs. Both bad-input targets now fail only when their fault is found that way. On any other end they pass, so
that CI's expected failure reports them.

Report lines of the equivalence results file, shortened where marked::

    slice      2026-12-23 06:34  EQUIVALENT (exit 0)  check 39 s, target 59 s on 2 threads; netlist
        build/slice/3_place.v (written 2026-12-22 23:42, sha256 151b2831ab88); RTL at e53320c; ...
    slice-final 2026-12-23 06:34  EQUIVALENT (exit 0)  check 8 s, target 9 s on 2 threads; netlist
        build/slice/final.v (written 2026-12-23 00:24, sha256 b895c962ee8c); against build/slice/3_place.v
        (written 2026-12-22 23:42, sha256 151b2831ab88)
    slice-routed-bad 2026-12-23 06:36  NO ANSWER (exit 2)  check 103 s, target 104 s on 2 threads; ...;
        points that differ: partial_valid; planted: output10125 BUFx2_ASAP7_75t_R -> INVx2_ASAP7_75t_R
        (driver of partial_valid), found
    slice-bad  2026-12-23 06:39  NOT-EQUIVALENT (exit 1)  check 158 s, target 174 s on 2 threads; ...;
        first difference at partial_valid; planted: ..., found

.. list-table::
   :header-rows: 1

   * - Job
     - Before
     - After
   * - Routed slice against the RTL
     - no answer after 1,296 to 1,333 s (three jobs, 8 threads)
     - not run directly: placed against the RTL proved in 39 s, routed against placed in 8 s
   * - Clock-tree netlist (``4_cts.v``)
     - no answer after 289 s against the RTL
     - proved against placed in 8 s
   * - ``make equivalence-slice EQUIVALENCE_STAGE=final``
     - no answer (538 s in the last CI run, 8 threads)
     - proof in 68 s
   * - Routed netlist with the planted fault
     - no check
     - no answer at ``partial_valid`` in 103 s, target fails
   * - Placed netlist with the planted fault
     - NOT-EQUIVALENT at ``partial_valid`` (102 s in the last CI run, 8 threads)
     - the same in 158 s

The checker's lines are kept in ``tools/logs/2026-12-23-equivalence-chain.txt``. The row
``equivalence-slice-routed`` is removed from ``signoff/pending``.

Run once and kept out of CI: a scratch copy of the routed netlist in which one gate copy takes the enable of
another gate ended without a proof, naming the gated registers and the copy.

Not run: the tile's job, whose routed netlist is proved against the RTL directly and was not rebuilt here, and
a whole CI run with the new targets.
