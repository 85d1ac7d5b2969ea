Flow checks on deliberately bad inputs
======================================

The flow stops with a non-zero exit on four kinds of fault: an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
placement and an unconnected supply. We also measure the TopMetal2 spacing
rule TM2.bR on the grid. Each check was run once on the real netlist with
one deliberate fault, in a scratch variant of the build folder, and each
stopped its stage as it should. None of the bad inputs is kept in the
repository, so they are described here well enough to redo.

Where the checks sit
--------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Script
     - Stage
     - Message
   * - unconstrained endpoint
     - ``flow/check_constraints.tcl``
     - after synthesis and after placement
     - ``FLW-0502``
   * - constraint matching nothing
     - ``flow/check_constraints.tcl``
     - after synthesis and after placement
     - ``FLW-0501``
   * - macro off grid, overlapping, outside the core or turned
     - ``flow/check_macros.tcl`` (``POST_MACRO_PLACE_TCL``)
     - ``2_2_floorplan_macro``
     - ``FLW-0306``
   * - supply pin on no net or the wrong net
     - ``flow/check_grid.tcl`` (``POST_PDN_TCL``)
     - ``2_4_floorplan_pdn``
     - ``FLW-0404``
   * - supply shape or pin that the grid does not reach
     - ``flow/check_grid.tcl``, ``check_power_grid`` on VDD and VSS
     - ``2_4_floorplan_pdn``
     - ``PSM-0069``
   * - TopMetal2 closer than 5 um to a wide line over 50 um
     - ``flow/check_tm2.py``, called from ``flow/check_grid.tcl``
     - ``2_4_floorplan_pdn``
     - ``TM2.bR: N violations``

OpenSTA only warns about a name that matches nothing, so
``check_constraints.tcl`` catches the output of ``read_sdc`` with ``tee``
and stops on any "not found" or "no valid objects" line. It reads the SDC
as written (``CAT_SDC_FILE``, or a mode's SDC through ``CHECK_SDC``),
because the copy that ORFS writes after synthesis has already dropped the
unmatched names. The output port of the forwarded ``out_clk`` is the source
of its clock and is not counted as an unconstrained endpoint. A register
with two clocks is allowed, since the flow SDC leaves ``test_mode`` free and
the clock muxes pass both clocks.

Runs
----

Unconstrained endpoint. The flow SDC with the two ``set_output_delay``
lines of ``tdo`` left out, checked against ``1_synth.odb``::

   Warning: There are 2 unconstrained endpoints.
     out_clk
     tdo
   [ERROR FLW-0502] 1 unconstrained endpoints, first tdo.

Unmatched constraint. The flow SDC followed by
``set_false_path -from [get_pins u_core/u_link_rx/no_such_q_reg/Q]``::

   [WARNING STA-0363] pin 'u_core/u_link_rx/no_such_q_reg/Q' not found.
   [WARNING STA-0471] no valid objects specified for -from.
   [ERROR FLW-0501] read_sdc found 2 unmatched objects in .../rtl_unmatched.sdc.

Illegal macros. ``flow/macro_place.tcl`` followed by a move of bank 5 by
2 nm (off the 5 nm grid) and of bank 11 by 200 um down onto bank 10::

   [WARNING FLW-0303] Macro u_core/u_beam_engine/g_beam\[2\].g_bank\[1\].u_bank/u_macro is off the manufacturing grid.
   [WARNING FLW-0305] Macro u_core/u_beam_engine/g_beam\[5\].g_bank\[0\].u_bank/u_macro overlaps u_core/u_beam_engine/g_beam\[5\].g_bank\[1\].u_bank/u_macro.
   [ERROR FLW-0306] Illegal macro placement: 2 problems.

Unconnected supply pins. ``flow/pdn.tcl`` without the
``add_global_connection`` of ``VDDARRAY!``::

   [WARNING FLW-0401] Supply pin u_core/u_beam_engine/g_beam\[0\].g_bank\[0\].u_bank/u_macro/VDDARRAY! is unconnected.
   [ERROR FLW-0404] Unconnected supplies: 12 problems.

Grid that misses the macros. ``flow/pdn.tcl`` without the SRAM grid, so
nothing joins the Metal4 bars of the banks (1,001 shapes reported)::

   [WARNING PSM-0038] Unconnected shape on net VDD at (424.740um, 1056.800um) - (427.550um, 1130.115um), layer: Metal4.
   [ERROR PSM-0069] Check connectivity failed on VDD.

TopMetal2 spacing. ``flow/pdn.tcl`` with the VDD and VSS straps on
TopMetal2 (8 um wide) only 3 um apart::

   TM2.bR at (399.30, 375.54): 3.00 um
   TM2.bR: 50 violations

The rule is applied as in the kit's deck (wide parts found by shrinking and
growing by 2.5 um, then a projection separation of 5 um over runs longer
than 50 um), but unshielded. With shielding on, each wide line lies on its
own copy in the second layer, which hides every pair, and the 3 um case
above passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Stage
     - Exit
   * - flow SDC without the output delay of ``tdo``
     - constraints
     - 2, ``FLW-0502``
   * - flow SDC with an exception on a missing register
     - constraints
     - 2, ``FLW-0501``
   * - bank 5 off grid, bank 11 on bank 10
     - ``2_2_floorplan_macro``
     - 2, ``FLW-0306``
   * - no ``VDDARRAY!`` connection
     - ``2_4_floorplan_pdn``
     - 2, ``FLW-0404``
   * - no SRAM grid
     - ``2_4_floorplan_pdn``
     - 2, ``PSM-0069``
   * - TopMetal2 straps 3 um apart
     - ``2_4_floorplan_pdn``
     - 2, ``TM2.bR``
   * - the flow as committed
     - all of them
     - 0

Not shown on a bad input: ``flow/check_pad_routes.tcl``, which routes the
48 pad nets alone after placement and stops with ``FLW-0821`` on one that
gets no route. It passed on every run.

Not covered: ``check_power_grid`` judges only VDD and VSS. The IO supplies
run through the pads by abutment and have no wires of their own, so for
IOVDD and IOVSS the flow checks only that every pad pin is on its net and
that each net has its pads. The pads' own TopMetal2 is not in the DEF and
is left to the kit's deck.
