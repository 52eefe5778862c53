Equivalence of the routed slice netlist
=======================================

The equivalence check of the routed slice netlist (``make equivalence-slice EQUIVALENCE_STAGE=final``) ended
without an answer after 560 s, and again after 843 s with a 1,800 s budget at 3a3ee92. The placed netlist of the
same flow is proved equal to the RTL in under a minute. Between the two stages the clock-tree stage copies each
clock gate for every 30 registers and adds hold buffers, and the routing stage repairs setup and hold again.

We tried three jobs on the routed netlist of e46f7b4 (``build/slice/final.v``, sha256 b895c962ee8c), each with
a 1,800 s budget on eight threads. Each took the checker's suggestion from the run before. The options are passed
as ``EQUIVALENCE_OPTIONS`` to ``make equivalence-slice EQUIVALENCE_STAGE=final``.

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Checker's diagnosis
   * - ``--reset core_rst_n=0`` (held 4 cycles)
     - no answer after 1,296 s (exit 2)
     - no relation between the registers found, 9,194 registers without a partner; it suggests
       letting registers that no reset sets take any value after the reset
   * - the same with ``--allow-cloned-gates``
     - no answer after 1,305 s (exit 2)
     - the same
   * - the same with ``--chosen-after-reset``
     - no answer after 1,333 s (exit 2)
     - no relation between the registers found

The golden registers without a partner carry names that synthesis gave them (``_14546_``, ``_14601_[427]``),
so the checker could not pair them by name, and it found no pairing by behaviour within the budget. The last
two options also weaken the claim, so they are not in the CI job, which keeps the job of the placed stage.

Sign-off's own equivalence check of the slice, in the whole runs of d186e08 and c3f589c, proves the routed
layout's netlist equal to the synthesized netlist register by register (23,520 of 23,520 registers' next
states, clocks and resets, 162 outputs and 1,580 SRAM inputs, with scan_en at 0), and the project's check proves
the placed netlist equal to the RTL. The project's own check from the RTL to the routed netlist
stays a listed miss after three attempts (``equivalence-slice-routed`` in ``signoff/pending``). The checker's
lines are kept in ``tools/logs/2026-12-23-equivalence-routed.txt``.
