Kasungu-MRE
===========

Kasungu-MRE is a two-level multicast replication engine for one packet pipe of
a routing switch, built in ASAP7 with ``clk_core`` at 850 MHz and
``clk_fabric`` at 400 MHz. A walker follows each group's linked list of L3
interfaces, and four port slices turn each interface into copies on eight
lanes. These documents describe the engine for its designers and for the chip
team that integrates it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Contents
   * - `Kasungu-MRE specification <specification.rst>`__
     - the design, its units, memories, clocks, resets, pipeline, budgets,
       floorplan and clocking, power, verification and ECO provisions
   * - `Interface <interface.rst>`__
     - the external contract: pins, formats, registers, tables, errors and
       resets
   * - `Partition interfaces <partitions.rst>`__
     - the signals between the top, the walker and the slices
   * - `Walker <walker.rst>`__
     - the walker partition
   * - `Slice <slice.rst>`__
     - the port slice partition
   * - `Top <top.rst>`__
     - the top level
   * - `Floorplan <floorplan.rst>`__
     - outline, partitions, macros, pins and power grid
   * - `Clocking <clocking.rst>`__
     - the clock trees of each level and how the top is balanced
   * - `Spare cells <spares.rst>`__
     - the spare cells of each level, their mix, count and places
   * - `Constraints <constraints.rst>`__
     - clocks, port delays and exceptions, by mode
   * - `Post-layout checks <checks.rst>`__
     - scan shift, four-state reset and flat timing, with their results
   * - `Integration notes <integration.rst>`__
     - what the chip must provide around the engine
   * - `Design review <design_review.rst>`__
     - the failing cases found in review and what covers them

The tools that run each step of the flow are listed in ``tools/README.rst``.
