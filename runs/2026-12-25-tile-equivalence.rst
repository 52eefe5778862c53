Tile equivalence on the repaired RTL
====================================

After the repairs at the ports (RTL of 41e184e) the equivalence checker gave no answer on the routed tile within
CI's budget of 600 s on one thread, where the tile of 3a75b19 had been proved. Sign-off's own equivalence check
passed on the same layout. The first suspect was the APB handshake's new reset crossings.

Cause
-----

The synthesized tile (``build/synth/tile/synth.v``), with no scan or layout, ended the same way, so the layout
was not the cause. Its diagnosis named the reduction's head registers::

    tile  NO ANSWER (exit 2)  check 367 s ... netlist build/synth/tile/synth.v ... sha256 c6b750b4b175
    diagnosis: points that differ, with registers paired by name or behaviour (580): _7364_[0]:data, ...
    diagnosis: suspect: u_reduction.buffer_head[0]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_R) net at its data

The repairs took the reduction's buffer from four to five entries a slice, behind the same three-bit write and
read pointers. Pointer values 5 to 7 are never reached from a reset, but there the RTL reads an x from the
buffer. The job took every x of the RTL as a free value that the netlist must match, and the search for a
register relation, which can't exclude unreached pointer values, found none.

.. list-table::
   :header-rows: 1

   * - Job (one thread, 600 s)
     - Netlist
     - Result
   * - as in CI (x free)
     - synthesized, 41e184e
     - no answer, 367 s
   * - copies of the three clock-reset variants (each crossing as before the repairs, and both)
     - synthesized from each copy
     - no answer, 370 to 381 s
   * - reduction buffer of four entries (scratch copy)
     - synthesized from the copy
     - EQUIVALENT, 46 s
   * - four resets named, x free
     - synthesized, 41e184e
     - no answer at the budget
   * - x of the RTL may be any value (``dont_care``)
     - synthesized, 41e184e
     - EQUIVALENT
   * - the same
     - routed, ``build/tile/final.v`` of 3b8c1da's flow
     - EQUIVALENT, 21 s
   * - the same, driver of ``force_out_valid`` turned into an inverter
     - routed
     - NOT-EQUIVALENT at ``force_out_valid``, 81 s

The clock-reset copies put back the APB handshake's crossings one at a time and together, and none changed the
result, so the crossings were not the cause.

Fix
---

The tile's job now lets an x of the RTL stand for any value, and its pass line names the key. The RTL and the
layout are unchanged. A planted fault at the tile (``make equivalence-tile-bad``) runs in CI beside the slice's
two. Every x of the RTL is let off in the tile's job, so the four-state simulation of the tile's RTL (``make
check-fourstate``) stands beside it. The slice's job keeps the stricter setting and is still proved.

The CI step ``equivalence-tile`` is no longer listed in ``signoff/pending``. The checker's lines are in the
tools' log excerpt of this date.
