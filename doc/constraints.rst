Timing constraints
==================

Kasungu-MRE is timed on two asynchronous clocks. ``clk_core`` runs every
level, and ``clk_fabric`` runs only the AHB-Lite slave and the fabric half of
the register bridge in the top. The walker and the slice are hardened
partitions, so each has constraints of its own, written from the budgets
derived below. You find one SDC file for each level and mode in
``constraints/``:

==========  ============================  =============================
Level       Functional mode               Scan shift
==========  ============================  =============================
walker      ``mre_walker_func.sdc``       ``mre_walker_shift.sdc``
slice       ``mre_slice_func.sdc``        ``mre_slice_shift.sdc``
top         ``mre_top_func.sdc``          ``mre_top_shift.sdc``
==========  ============================  =============================

Each file stands alone, so that it still works where a tool copies it into
another folder. It sources only the sign-off helper ``/opt/signoff/sdc.tcl``,
which finds the mean clock arrival at the port registers, so the synthesis
step must be allowed to read that folder. Times are in ps and loads in fF,
the units of the ASAP7 libraries.

Clocks
------

==============  ======  ========  =================  ================  ======
Clock           Mode    Period    Setup uncertainty  Hold uncertainty  Levels
==============  ======  ========  =================  ================  ======
``clk_core``    func    1176 ps   35 ps              8 ps              all, 850 MHz grade
``clk_core``    func    1000 ps   35 ps              8 ps              all, 1.0 GHz grade
``clk_fabric``  func    2500 ps   75 ps              8 ps              top
``clk_core``    shift   10000 ps  35 ps              8 ps              all
``clk_fabric``  shift   10000 ps  75 ps              8 ps              top
==============  ======  ========  =================  ================  ======

The functional core period comes from ``constraints/grades.tcl``, which maps
the speed grade to its period. The grade is read from ``core_grade``, a
global variable or an environment variable of that name, and is the 850 MHz
grade when neither is set. The ``_1ghz`` sign-off configurations set it in
each mode's variables, and make passes ``GRADE`` (``1ghz`` by default) to the
flow and the project's scripts, so both grades are judged by the same files.
The top's reset and bridge bounds in the shift mode are also a functional
period, so they take the grade's period as well.

Each clock is created on its port. Before the clock tree is built the clocks
are ideal and the port delays count from the clock edge. The flow reads the
same file again after the tree with ``::clock_tree_built`` set to 1. The file
then propagates every clock, and the port delays count from the register
nearest the mean clock arrival.

Modes
-----

In the functional mode ``scan_en`` is held at 0 by case analysis, so the scan
flops pass functional data. In the shift mode it is held at 1, so every flop
takes its chain input and every clock gate is open, and both clocks run at
100 MHz. The flip-flops' own setup and hold checks do not depend on
``scan_en``, so the chain paths are also timed in the functional mode, at the
functional period.

Derates
-------

Every cell and net delay is derated by 5%, early and late. The three memory
macros (``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_64x64``) have
typical Liberty views only, so the partitions derate their delays and their
setup and hold checks by 10% each way. The read access of 218 ps in the
view then counts as 240 ps, and its setup and hold of 50 ps count as 55 ps.
The top holds no memory of its own, and its partitions are timed by their
views at each corner, so it carries only the 5%. Until a partition's typical
and fast views exist, its slow view can stand for every corner. It then
counts as a view of one corner, and the top derates it by 10% each way when
the Tcl variable ``single_partition_view`` is 1.

Top-level ports
---------------

Every input is driven by ``BUFx2_ASAP7_75t_L``, the clocks included, and
every output drives 5 fF. A budget gives the share of the period that lies
outside the engine, counted from the mean clock arrival at the port
registers, and ``-min`` is 0 for every port. The clock tree therefore takes
nothing from a budget, as long as the port registers lie within 30 ps of
their mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Delay
   * - ``desc_valid``, ``desc_data``
     - clk_core
     - 45%
     - 529.2 ps in
   * - ``desc_ready``
     - clk_core
     - 45%
     - 529.2 ps out
   * - ``rel_valid``, ``rel_data``
     - clk_core
     - 40%
     - 470.4 ps out
   * - ``rel_ready``
     - clk_core
     - 40%
     - 470.4 ps in
   * - ``lane_valid``, ``lane_data``
     - clk_core
     - 65%
     - 764.4 ps out
   * - ``port_ready``
     - clk_core
     - 65%
     - 764.4 ps in
   * - ``ahb_*`` inputs and outputs
     - clk_fabric
     - 50%
     - 1250 ps
   * - ``scan_en``, ``scan_in[21:0]``, ``scan_out[21:0]``
     - clk_core
     - 50%
     - 588 ps
   * - ``scan_in[22]``, ``scan_out[22]``
     - clk_fabric
     - 50%
     - 1250 ps

In the shift mode every port takes 50% of its clock's 10000 ps, which is
5000 ps. The AHB-Lite ports and chain 22 count from ``clk_fabric``, and the
other ports from ``clk_core``.

Partition ports
---------------

Every partition port is registered on both sides. A partition output leaves a
flip-flop in the partition, crosses the top on a repeated wire and enters a
flip-flop of the top, and an input does the reverse. The partition's share
covers only the flip-flop and the few buffers between it and its pin, so it
can be small. The top's share covers the long wire, so it gets most of the
period.

The figures come from the slow corner (SS, 0.63 V, 100 C) with the 5% derate:

.. list-table::
   :header-rows: 1

   * - Item
     - Delay
   * - clock to output of a scan flop (``SDFHx1``)
     - 51 ps
   * - setup of a scan flop
     - 23 ps
   * - ``BUFx4`` stage driving 100 um of M6 and the next buffer
     - about 60 ps
   * - setup of a memory pin, with the 10% derate
     - 55 ps
   * - setup uncertainty
     - 35 ps

The partition keeps 25% of the period, 294 ps. An output path inside the
partition needs the clock to output of its flip-flop and up to two buffer
stages to the pin, about 170 ps, so it keeps over 120 ps of margin. An input
path needs up to two buffer stages, the setup of a flop or a memory pin and
the uncertainty, at most about 210 ps.

The top keeps 75%, 882 ps. Less the clock to output, the setup and the
uncertainty of its own register, 773 ps remain for the wire, which is about
1,300 um of repeated M6. The longest wire between a partition pin and a top
register, from the walker's broadcast pins to the register of the farthest
slice, is at most about 500 um on the planned floorplan, which is 540 um wide.

``rst_n`` is the exception. It fans out to the synchronous reset of every
register in the partition, so it needs a buffer tree of four or five levels
across the whole partition, about 450 ps with the setup and the uncertainty.
It keeps 588 ps inside, half of the 850 MHz period. The top drives it from a
register of its own for each partition, which can stand beside the partition's
pin.

The inside of a port path is a flop, a few buffers and the partition's clock
tree, and none of them get faster with the clock. A partition therefore keeps
the same time inside at both speed grades, 294 ps for a port and 588 ps for
the reset, and the top's wire takes the rest of the period
(``constraints/grades.tcl`` holds both figures). At 1.0 GHz the top keeps
706 ps for a port, 597 ps for its wire once its own register and the
uncertainty are paid, which is about 1,000 um of repeated M6 against the
500 um of the longest leg. Flat timing of release 1.3's layouts at 1.0 GHz
(`1.0 GHz baseline <../runs/2026-12-21-1ghz-baseline.rst>`__) found no
partition leg under zero, and its worst, the broadcast from the walker to
the top's register, kept 88.4 ps, so the split leaves the top its margin.
Scaling the 850 MHz percentages instead would have taken 44 ps from the
partition side, where up to 26 ps were missing on release 1.3's input
registers, and given them to the top's wire, which did not need them.

=================  ===================================  =====  ==============  ==============
Levels             Ports                                Mode   850 MHz inside  1.0 GHz inside
=================  ===================================  =====  ==============  ==============
walker and slice   ``rst_n``                            func   588 ps (50%)    588 ps (58.8%)
walker and slice   every other input and every output   func   294 ps (25%)    294 ps (29.4%)
walker and slice   every port                           shift  5000 ps (50%)   5000 ps (50%)
=================  ===================================  =====  ==============  ==============

The 850 MHz figures are those of every release before the grade existed, so
the 850 MHz constraints are unchanged.

``slice_id`` is tied by the top, but the slice is placed four times with
different values, so the slice times it as an ordinary input. Each
partition's sign-off configuration holds the same figures as its
``[[timing.port]]`` entries, in percent of its grade's period (70.6% and
41.2% outside at 1.0 GHz).

Partition ports are driven by ``BUFx2_ASAP7_75t_L`` and load 5 fF, like the
top's. When you write a partition's timing views for the top, set
``::partition_views`` to 1 before you read its SDC. The file then leaves out
``set_driving_cell``, because the model would otherwise count the driving
cell into every arc.

Crossings and exceptions
------------------------

The two clocks meet only in the top, at the register bridge and at the reset
pins. The bridge synchronizes its request, acknowledge and busy flags in two
stages, and holds its address, write data and read data stable while they are
taken behind the synchronized handshake. Each reset pin reaches only the first
stage of two-stage synchronizers of plain flops. ``rst_core_n`` has one in
each domain, because the fabric side also watches the core reset.

A crossing keeps a bound of one period of its receiving clock, set by
``set_max_delay -ignore_clock_latency``, and loses only its hold check. The
held data must settle before the handshake has passed two synchronizer stages,
which takes at least one full receiving period after the first stage can see
it. The shift mode keeps the functional bounds, because the wires are the
same. No path inside one clock has a false path or a multicycle path.

.. list-table::
   :header-rows: 1

   * - Exception
     - Paths
     - Reason
   * - ``set_case_analysis 0`` (func)
     - ``scan_en``
     - selects functional data at every scan mux
   * - ``set_case_analysis 1`` (shift)
     - ``scan_en``
     - selects the chain inputs and opens the clock gates
   * - ``set_max_delay 1176`` and ``set_false_path -hold``
     - from ``rst_core_n``
     - asynchronous pin into synchronizers of both domains
   * - ``set_max_delay 50`` and ``set_false_path -hold``
     - from ``rst_fabric_n``
     - asynchronous pin into the fabric synchronizer and the bridge's sample
       of the pin, which must see a fall no later than the write-data flops
       see the data that a master reset by the pin drives from the fall. The
       bound keeps the pin's path short; the write data's paths are held
       from below only by their hold checks (Top level, Resets)
   * - ``set_max_delay 1176`` and ``set_false_path -hold``
     - ``clk_fabric`` to ``clk_core``
     - request into its synchronizer, and held address and data taken behind it
   * - ``set_max_delay 2500`` and ``set_false_path -hold``
     - ``clk_core`` to ``clk_fabric``
     - acknowledge and busy into their synchronizers, and read data taken behind the acknowledge

Checking the constraints
------------------------

The sign-off configurations ``signoff/mre_walker.toml``,
``signoff/mre_slice.toml`` and ``signoff/mre_top.toml`` name both modes and
list the crossings. You check a level's constraints against its limits
before routing with::

    signoff run signoff/mre_walker.toml --early build/mre_walker/3_place.def --out build/signoff/mre_walker.early

Give each such run a folder of its own, because a run empties its folder
first. Before the partitions' typical and fast views are written, add
``-D typical_view=slow -D fast_view=slow -D single_view=1`` to the top's run.

Layout checks
-------------

Three scripts in ``scripts/`` hold a layout to the targets that sign-off does
not judge. Each runs in openroad from the project root, takes its inputs from
the environment, prints one line for each item and exits with 1 when a target
is missed.

.. list-table::
   :header-rows: 1

   * - Script
     - Inputs
     - Targets
   * - ``check_floorplan.tcl``
     - ``CHECK_LEVEL``, ``CHECK_LAYOUT`` (DEF)
     - planned utilization (walker 50%, slice 54%) and a placed figure at most
       15 points above it, no cell inside a macro's halo, pin sides, macros
       never turned by 90 degrees, the walker's node banks in facing pairs
       with their address pins toward the central gap, the top routing layer
       (slice M5, walker M6, top M7), and every chain stitched in one clock
       domain without ending on a synchronizer's first stage
   * - ``loop_slack.tcl``
     - ``LOOP_LAYOUT`` (DEF), ``LOOP_SPEF``, ``LOOP_MARGIN``
     - node loop slack of the walker at the slow corner, at least 30 ps for
       the base layout
   * - ``layout_figures.tcl``
     - ``FIGURES_LEVEL``, ``FIGURES_LAYOUT`` (DEF), ``FIGURES_SPEF``
     - SLVT at most 25% of the cells, and the walker's node bank clocks within
       20 ps of each other, with utilization, insertion delay and skew
       reported

For example::

    CHECK_LEVEL=mre_walker CHECK_LAYOUT=build/mre_walker/3_place.def \
      openroad -exit -no_init scripts/check_floorplan.tcl

The loop and clock figures are estimates from the placement until you name
the extracted parasitics of a routed layout.
