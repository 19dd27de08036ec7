Run 002: first testbench runs on the RTL
========================================

The top-level testbench, written from the specification, ran its twelve runs
on the whole RTL for the first time at commit 952bc1c plus the trellis group.
Every run failed, from two RTL faults.

Faults and fixes
----------------

The AXI slots took a new beat before the response of the access in flight had
been taken. The interface description keeps ``axi_awready`` and
``axi_wready`` low until the B response is transferred, and ``axi_arready``
until the R beat::

  write, workload run: AW and W taken at the edge after 165 ns; at 195 ns
  axi_awready = axi_wready = 1 with axi_bvalid = 1 and axi_bready = 0

Each slot's ready now follows from the next state of its pending flag and of
the response register.

A gap in ``smp_valid`` right after header beat 0 lost the input's wait for
header beat 1, so ``smp_ready`` fell inside the burst and never rose again::

  gaps seed 1: header beat 0 taken at cycle 2548, smp_valid low at 2549-2550,
  header beat 1 taken at 2551, smp_ready 0 from 2553 on

The wait flag held for one cycle only. It now holds until the next beat.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Bench runs passing
     - 0 of 12
     - 12 of 12
   * - ``FIGURE burst_cycles``
     - 311
     - 311
   * - ``FIGURE latency_cycles``
     - 773
     - 773
   * - Mutants caught (all, control)
     - not run
     - 26 of 30, 19 of 20; 28 of 30, 20 of 20 after the bench was sharpened
   * - Coverage, lines and branches
     - not run
     - 100%, 99.6%

The one branch that no run reaches is the halving step of the LLR unit, which
only revision B enables. Two mutants survive: the scan-enable hold of an SRAM
wrapper, which no port-level test can see while scan shifts every flop in the
netlist (the scan shift simulation fails instead when a memory is enabled in
shift), and an extra read of sample buffer IB3, which changes no output.
Gate-level simulation was not run in this pass.
