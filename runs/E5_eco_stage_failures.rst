.. ============================================================================
.. E5_eco_stage_failures.rst  ECO stages failing on bad inputs
.. ============================================================================

=====================================
E5 ECO stages on bad inputs
=====================================

Both ECO stages end with a check of the final layout: they fail on a
router marker or a negative setup or hold slack at either corner
(Heimaey-CIDR specification, sections 18.2 and 19.6). The spare stage also
fails when the wires of a net other than its tie nets changed. None of
these had been seen to fire on the released layouts, which pass them.
``make eco-fail`` runs each stage on its own copy of its start with a bad
input and passes only when the stage fails for the expected reason.

- ``eco-fail-functional`` and ``eco-fail-spare`` give the partition's stage
  constraints that no layout meets: the functional constraints with 300
  ps more setup uncertainty (``tests/cases/eco/cidr_host.tight.sdc``).
- ``eco-fail-spare-wires`` runs the spare stage with the clock tree's root
  left free, as release 1.1's routing round leaves it
  (``SPARE_HOLD_NDR=0``).

The runs were made at 4 threads on release 1.1 rebuilt in this
repository. The functional stage ran its whole flow, repair included,
and failed at its end::

    ECO: worst hold 9.7 ps, worst setup -382.3 ps before repair
    ECO: repair: 89 nets routed again, 0 router DRC markers
    Error: functional_eco.tcl, 344 ECO: the final layout fails: setup slack -285.2 ps at slow, setup slack -123.3 ps at fast

The spare stage, on the same constraints, placed and routed its 40 groups
and failed on the slack::

    ECO: spares_1: 40 nets routed again, 0 router DRC markers
    spares: the wires of 20478 other nets are unchanged
    Error: spare_eco.tcl, 794 ECO: the final layout fails: setup slack -283.9 ps at slow, setup slack -123.6 ps at fast

With the clock root free, the router moved a wire of the partition's
leaf net ``clknet_leaf_0_clk``, and the stage stopped before writing its
database::

    ECO: spares_1: pass 1, 20388 routed nets held, 0 router DRC markers, 0 held nets in the way
    Error: spare_eco.tcl, 732 spares: 1 nets other than the tie nets changed their wires, such as clknet_leaf_0_clk

The router-marker branch was not fed a bad input of its own. It shares
the test and the message with the slack branch, and the spare trials S4
and S7 ended on it with real markers at the top ("the final layout fails:
2 router DRC markers", then 46 and 3; ``runs/S1_spare_stage.rst``).
