Power trace of release 2.1: the SRAMs' access power
===================================================

Question
--------

Release 2.1's power figure (53.06 mW on the sustained run, commit 0f90628) credits the
six SRAMs with 0.64 mW in all. The kit's datasheets give a bank 72.56 uW/MHz and a
table 91.42 uW/MHz at the typical corner (58.31 and 71.40 at the slow one), and the
sustained run accesses each bank in two cycles of every crossing, so the SRAMs should
draw several milliwatts.

What was read and run
---------------------

- The power check's table of instances and its activity file of release 2.1's release
  run (the ``signoff run --release`` of 0f90628): each SRAM has 0.105 to 0.107 mW.
- The kit's SRAM Liberty at the power check's corner (typical). The access energy sits
  on ``A_CLK`` as rise energies under eight ``when`` conditions over ``A_MEN``,
  ``A_WEN`` and ``A_REN``: a bank read 49.63 pJ, a bank write 63.44 pJ, a table read
  68.90 pJ, a table write 80.02 pJ, and under 2.2 pJ for the strobes without
  ``A_MEN``.
- ``make sram-power-probe``: each SRAM alone in OpenSTA with no pin toggling and set
  duties of the three enables (``scripts/sram_when_probe.tcl``), compared by
  ``scripts/sram_power.py --probe`` with two weightings of the conditions.
- ``make sram-access``: the project bench's sustained run on the RTL with a counter
  bound into every macro (``tests/unit/sram_access_tb.sv``), which counts at each
  rising ``A_CLK`` the reads, writes, both at once, and enabled cycles with neither.
- ``scripts/sram_power.py`` on the release run's folder, with those counts.

Cause
-----

The power check weighs each ``when`` condition by the product of the three enables'
duties, as if they were independent. On this design ``A_REN`` and ``A_WEN`` rise only
with ``A_MEN`` (the counter found no cycle with both or with neither among 2,073 bank
and 1,573 table accesses of lane 0), so the share of cycles that hold a read is the
duty of ``A_REN``, not its product with the duties of ``A_MEN`` and ``NOT A_WEN``. The
probe shows the product rule to within 0.21% in every case, and never the access
share:

.. list-table:: ``make sram-power-probe``, bank, pJ a cycle
   :header-rows: 1

   * - MEN, WEN, REN duties
     - Power check
     - Product of duties
     - Share of accesses
   * - 0.5, 0, 0.5
     - 12.49
     - 12.49
     - 24.82
   * - 1, 0, 1
     - 49.65
     - 49.63
     - 49.63
   * - 0.5, 0.5, 0
     - 16.00
     - 15.99
     - 31.72
   * - 0.1025, 0.0513, 0.0512 (the sustained run)
     - 0.63
     - 0.62
     - 5.80
   * - 1, 0.5, 0.5 (a self-test's mix)
     - 46.42
     - 46.41
     - 56.54

At the sustained run's duties the product gives 0.62 pJ a cycle for a bank where the
accesses need 5.80, so the check finds about a tenth of the access power. The rest of
each SRAM's 0.105 mW is its pins' own energies. The datasheet's 72.56 uW/MHz is the
Liberty's energy with all three enables high, the costliest case.

Counted accesses
----------------

The sustained run (20,233 cycles, 168.26 us) reads each bank 1,035 times and writes it
1,038 times, and the duties of the release run's activity give the same numbers.
Each table is written 24 times and read 2,174 times by the duties. The RTL count gives
1,549 reads and 626 cycles whose enables are unknown: the four-state simulation starts
the tables unknown, so the scrub's reads of words that the run never loads carry
unknown enables there, while the power check's two-state run reads them. The figures
below take the duties of the power check's own run.

.. list-table:: ``scripts/sram_power.py`` on release 2.1's release run
   :header-rows: 1

   * - SRAM
     - Reads
     - Writes
     - Power check (mW)
     - Access power (mW)
     - Datasheet total at this rate (mW)
   * - bank, each lane
     - 1,035
     - 1,038
     - 0.106
     - 0.697
     - 0.894
   * - table, each lane
     - 2,174
     - 24
     - 0.106
     - 0.902
     - 1.194
   * - six SRAMs
     -
     -
     - 0.637
     - 4.795
     - 6.264

Fix and corrected figure
------------------------

The power check adds ``[power] macro_mw`` to each instance of a macro, so
``signoff/tof3_top.toml`` now carries each SRAM kind's access power from the counted
accesses at the power check's corner (0.697 mW a bank, 0.902 mW a table, from
``scripts/sram_power.py --toml``). The Liberty's own 0.106 mW an SRAM stays in the
figure, so the pins' energies are counted once and the product's share of the access
energy (0.075 mW a bank, 0.102 mW a table) twice, an excess of 0.53 mW in all.

``signoff run signoff/tof3_top.toml --only power`` on release 2.1's release layouts
(run power21, this configuration) gives 57.855 mW, where release 2.1 gave 53.058 mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 as signed off
     - Release 2.1 corrected (run power21)
   * - power_mw
     - 53.058
     - 57.855
   * - macro_power_mw (tiles and SRAMs)
     - 30.607
     - 35.404
   * - SRAMs
     - 0.637
     - 5.434 (0.637 + 4.797)

Release 2.2's power bound on the sustained run is 2% above the corrected figure,
59.01 mW, in place of the 54.73 mW goal. ``scripts/power_groups.py`` reads the
``macro_mw`` entries of the configuration since this change, so that the SRAMs' group
carries their access power and the tiles' share is no longer the remainder with it.

What this does not cover
------------------------

The energies are the typical corner's, as the power check's. The access power of a
test run, with each SRAM accessed every cycle, is judged by its own power and IR run
(the production test plan). Dynamic power of the SRAMs' pins other than the enables
is the Liberty's as the power check weighs it; it was not traced.
