=================
Ramp-table change
=================

The ramp-table change makes a burst that follows an adjacent burst of the
other modulation ramp up with the table RAMP_CHANGE. It is specified in
``doc/plan.rst`` (section "Ramp-table change") and, as seen at the DAC pins,
in ``doc/interface.rst``. The frozen sources stay as they are, so that make
still rebuilds the signed-off databases. Every source change of the ECO is a
patch in this folder, which make applies to a copy under ``build/eco/src``.

Patches
=======

The patches are unified diffs against the repository root, applied with
``patch -p1`` in name order.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - patch
     - change
   * - ``01_tables_model.patch``
     - ``model/gen_tables.py`` computes RAMP_CHANGE and writes it as the new
       ROM ``rtl/modulator/ramp_change_rom.sv``, which the patch also
       carries. ``model/harz_model.py`` decides for every slot and carrier
       whether the ramp-up uses RAMP_CHANGE and records the decision in the
       slot records (``changes``). ``model/test_model.py`` checks the table,
       the lane against its sample-by-sample reference, and a chip run
       against the frozen model.
   * - ``02_rtl.patch``
     - ``rtl/modulator/ramp_shaper.sv`` keeps prev_burst and the slot's
       change decision in two new registers and selects RAMP_CHANGE for the
       ramp-up. Both registers load on ``mark_first``, as ``table_mod``
       does, and sit in its block on the free clock, apart from the gated
       banks ``position`` and ``slot_power``. The partition's ports and
       latency do not change.
   * - ``03_bench.patch``
     - The bench cases for the change.

Make targets
============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what it does
   * - ``eco-sources``
     - Copies ``rtl/``, ``model/``, ``tb/``, ``tests/``, ``designs/`` and
       ``signoff/bench.toml`` to ``build/eco/src`` and applies the patches.
       It stops when a hunk needs an offset or fuzz, or fails. The copy is
       made again only when the content of a frozen source or a patch
       changes.
   * - ``eco-model``
     - Runs the patched ``model/test_model.py``, with ``FROZEN_MODEL``
       naming the frozen model for the comparison.
   * - ``eco-lint``
     - Lints the patched partition RTL in Verilator with ``-Wall``, with
       the kit's SRAM and cell models as libraries, since the clock gate
       wrapper instantiates the kit's gate. Any warning outside the kit's
       models fails it.
   * - ``bench-eco``
     - Runs sign-off's lock, design, bench, coverage and mutants checks of
       the changed partition's configuration on the patched copy. The chip
       over it is run in full by ``make signoff``.

Other rules take the patched copy from ``ECO_SRC`` and the patched RTL file
lists from ``ECO_modulator_RTL`` and ``ECO_harz_tsp_RTL``, which are in the
order of ``modulator_RTL`` and ``harz_tsp_RTL``. Both lists hold
``rtl/common/clock_gate.sv`` and ``rtl/common/sync_2ff_noreset.sv``, which
the partition's list names first.

The ECO configurations in ``signoff/`` read the design descriptions from
``build/eco/designs``. If you build in another folder (``B=...``), run
sign-off from a checkout whose ``build`` links to that folder.

Effect on the bench cases
=========================

Three cases contain adjacent bursts of the two modulations, so their
expected files change when you regenerate them with the patched model. In
``workload``, all eight carriers change at FN 2,715,647 TN 7 and at FN 1326
TN 2, and carriers 0 and 5 at FN 0 TN 0 and at FN 5001 TN 3. In ``frame``,
carrier 2 changes at FN 2 TN 1 and at FN 3 TN 0. In ``ramp_cut``, every
carrier sends the other modulation in the slot after the ``bst_frame``
realignment, which counts the cut slot as adjacent. The expected files of
``hopping``, ``spi_access``, ``reset_traffic`` and ``reset_sweep`` stay the
same.

To write a patch, make the change in a second copy of the files and take a
``diff -u`` with ``a/`` and ``b/`` labels against the frozen file, for
example::

    diff -u --label a/rtl/modulator/ramp_shaper.sv --label b/rtl/modulator/ramp_shaper.sv \
        rtl/modulator/ramp_shaper.sv ../changed/rtl/modulator/ramp_shaper.sv > eco/02_rtl.patch


Revision A1
===========

Revision A1 is a metal-only change of release 1.3 that adds the register
OUTFMT at 0x08, which selects offset binary or two's complement at the DAC
pins (``doc/interface.rst``, section "Output format"). It sits over the
changed partition, so its sources are the frozen ones, then the patches in
this folder, then those in ``eco/a1/`` in name order, each applied with
``patch -p1 --fuzz=0``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - patch
     - change
   * - ``a1/01_rtl.patch``
     - ``reg_file.sv`` holds ``dac_format`` at 0x08, written like GAIN and
       read back in bit 0, and ``output_stage.sv`` flips the MSB with it
       ahead of the DAC register's load select. One register feeds the
       output stages of I and Q.
   * - ``a1/02_model.patch``
     - ``model/harz_model.py`` keeps FORMAT with the cycle of the register
       file, sets the code format of every row from it and reports a write
       that the crossing's extra cycle would move by one sample.
       ``write_exp()`` finds a segment's first row from the output value, so
       that zeros in two's complement count as zero, and marks each format
       change with an ``F`` line. ``model/test_model.py`` checks the
       read-back, the first sample in the new format at both phases of the
       write, the reset, RUN at 0, and that the frozen model ignores 0x08.
   * - ``a1/03_bench.patch``
     - The chip testbench follows the FORMAT that the host writes, so that
       the zero of either format counts as zero while it waits for a
       segment, and takes both zeros from SCLK edge 55 of the write until
       the new format must be at the pins. After a segment that starts a
       sample late it expects the sample before an ``F`` line in the new
       format. ``tests/gen_cases.py`` writes the ``F`` lines.

The case ``dac_format`` is in the frozen sources. Revision A0 ignores its
writes to 0x08 and reads 0 there, and the stored expected file is that of
A0. The A1 copy writes its own from the patched model.

=================  ============================================================
target             what it does
=================  ============================================================
``a1-sources``     Copies the frozen sources to ``build/a1/src``, applies both
                   sets of patches, stopping on any offset, fuzz or failure,
                   and writes the bench cases there with the patched model.
``a1-model``       Runs the patched ``model/test_model.py``, with
                   ``FROZEN_MODEL`` naming the frozen model.
``a1-designs``     Writes ``build/a1/designs/harz_tsp.json``, which points the
                   bench at the A1 copy and its cases. The file is rewritten
                   only when its content changes.
``bench-a1``       Runs sign-off's lock, design, bench and coverage checks of
                   ``signoff/harz_tsp_a1.toml`` on the A1 copy, with its own
                   out folder under ``build/a1/signoff``. ``make signoff``
                   draws A1's mutants in its full run.
=================  ============================================================

``A1_SRC`` names the copy and ``A1_harz_tsp_RTL`` its chip RTL, in the order
of ``harz_tsp_RTL``.
