004 Checks on bad inputs
========================

Each check of the flow was run once on a layout or constraint file that it must
reject, on the database of the third full RTL run. The inputs are in
``tests/cases``, and the first line of each names the fault that it must
report. ``make ci-flow-cases`` and ``make check-floorplan-cases`` repeat them.

CI flow
-------

``ci-flow-cases`` copies ``3_pdn.odb`` and runs the global placement stage on
each case::

    tests/cases/func_unconstrained.sdc: global placement failed with 'unconstrained or unclocked endpoints'
    tests/cases/func_unmatched.sdc: global placement failed with 'names match nothing'
    tests/cases/ci_missing_supply_rule.tcl: global placement failed with 'supply pins unconnected'
    tests/cases/ci_rotated_macro.tcl: global placement failed with 'illegal macros'

The stage reported, in turn, ``cd_valid`` as an unconstrained endpoint, the
pattern ``cd_date*`` as matching no port, the ``VDDARRAY!`` pins of all twelve
macros as off VDD once their connection rule was dropped, and
``u_bank0.u_map.u_macro`` as placed R90 and outside the core.

Floorplan check
---------------

::

    tests/cases/floorplan_pin_edge.def: failed with 'pin rc_valid lies on the bottom edge, not the left edge'
    tests/cases/floorplan_rotated_macro.def: failed with 'u_pass2.u_sym.u_macro is placed R90'
    a missing layout failed the check

On the placed design itself the check passes, at 55.1% utilization after global
placement and 54.3% after detailed placement, with eight chains of 398 flops
(chain 0, clk_reg) and 1,384 flops each (chains 1 to 7, clk_core).

Equivalence
-----------

A netlist with one gate changed was refused (see the record on equivalence).
