Port proof of the units changed in release 1.3
==============================================

Release 1.3 put the registers of three units that hold between writes behind clock
gates of their own and stored the settings words as their complement, without a change
of function: the droop filter, the calibration unit and the register access. The
lockstep benches compare each with its release 1.2 copy on random traffic.
``make port-proof`` proves the same claim formally, unit by unit. The 1.3 unit is
synthesized, the netlist is proved equal to the 1.3 RTL, and the same netlist is then
proved equal to the 1.2 RTL of commit 0477737. Registers are not paired, ``scan_en`` is
held at 0, ``rst`` is asserted for one tick at the start and is free after it, and the
calibration SRAM is compared at its pins. The settings are in ``tools/README.rst``.

The runs below were made on 2026-12-21 with the files of commit c6de8f6, at 4 threads.
A repeat on commit 30831dd gave the same verdicts, the droop filter in 434 s with CI
running beside it.

Results
-------

::

    port_proof droop_filter: PASS in 353 s against 0477737 (netlist against its RTL in 5 s)
    port_proof calibration: PASS in 6 s against 0477737 (netlist against its RTL in 5 s)
    port_proof reg_access: PASS in 11 s against 0477737 (netlist against its RTL in 2 s)

.. list-table::
   :header-rows: 1

   * - unit
     - verdict
     - proof against release 1.2
     - netlist
   * - droop filter (window of 9)
     - equivalent
     - 353 s
     - 2,643 cells, 873 registers
   * - calibration
     - equivalent
     - 6 s
     - 1,251 cells, 207 registers
   * - register access
     - equivalent
     - 11 s
     - 1,400 cells, 421 registers

The droop filter takes longest because release 1.2 holds its pointers, fill bits and
sums in arrays with multiplexer enables under one clock, while release 1.3 has a gated
register set for each monitor, so the checker must find the relation between them.
Without the reset it found none and gave no answer, and with a budget of 20 s it ran
out of time. The script reports both as failures.

Planted faults
--------------

``make port-proof-bad`` runs the faulty copies of ``make lockstep-bad``. Each ended in
a difference in 7 to 10 s::

    port_proof_bad droop_filter: fault found      (state gate enable without the reset; droop_q differs)
    port_proof_bad calibration: fault found       (write gate enabled one stage early; thr_wr_monitor differs)
    port_proof_bad reg_access: fault found        (reset value of loop_vmax; loop_vmax differs)

What is not checked
-------------------

- Behaviour with ``scan_en`` at 1. The release 1.2 calibration unit and register access
  have no scan input. The script adds an unread ``scan_en`` to their copies so that the
  ports agree.
- Glitches on the register access's six clocks and crossings between them, since that
  proof runs without the checker's control rule. The other two units get only its
  best-effort guard.
- The release 1.2 unit may start in whatever state matches. In the register access the
  reset counts no clock tick, so the proof covers every power-up state of its
  registers, and the reset's effect is compared through ``rst`` as a free input.
- The droop filter and register access take an unknown value in the release 1.2
  reference as any value. The unknowns come from window entries 9 to 15, which the
  pointer never reaches after reset, and from default branches masked by hold muxes.
  That was found by reading the RTL and is not proved.
- Whether the gate enables settle in time, which is timing's part. The SRAM's contents
  and timing. Droop windows other than 9.
- A gate enable that is wider than needed changes nothing at the ports, so it passes
  this proof as it passes the lockstep benches.
- The unit netlists are synthesized for the proof and are not the block netlist that
  goes to layout. ``make equiv`` and sign-off's equivalence checks cover that one.
