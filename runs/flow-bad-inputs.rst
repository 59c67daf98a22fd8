Flow checks on bad inputs
=========================

Stage: ``make flow-check``, which runs the meter's floorplan and power grid stages, and the
floorplan check, on one bad input each, in scratch folders under ``build/flowcheck``. Every
case must stop with its own message; a case that passes or stops for another reason fails
the target.

The inputs are in ``tests/cases/flow``: an SDC with a delay on a port that does not exist,
an SDC without output delays, a floorplan override that moves a sub-bank past the north
edge, a power grid override that takes one sub-bank's VDD pin off the rail, and, for the
floorplan check, the checkpoint from before the scan swap. The tool's lines::

    [flow-check] missing_port: PASS, FLOW FAIL: .../missing_port.sdc: 1 warnings while reading constraints:
        [WARNING STA-0366] port 'mt_req_priority' not found.
    [flow-check] unconstrained_output: PASS, FLOW FAIL: timing setup is incomplete:
        unconstrained endpoint mt_rsp_color[0]
    [flow-check] macro_off_die: PASS, FLOW FAIL: illegal macro placement:
        u_bank0.u_macro lies outside the core
        u_bank0.u_macro has 139 signal pins off their layer's tracks
    [flow-check] supply_open: PASS, FLOW FAIL: 1 supply pins not on their rail: u_bank0.u_macro/VDD
    [flow-check] unscanned: PASS, FAIL  3023 flops, all SDFH _35452_ _35453_ _35454_ _35455_ _35456_
    flow-check: 5 passed, 0 failed

A sixth case came when the constraint check stopped letting pass
the registers behind a clock gate held open: no mode holds ``scan_en`` at 1 any more, so
every endpoint is timed in every mode. ``tests/cases/flow/scan_en_held.sdc`` is the meter's
functional SDC with ``set_case_analysis 1`` on ``scan_en``. The check as it stood before
passed it, reporting 1,216 endpoints behind clock gates held open as untimed; it now stops
on it (``timing setup is incomplete``, first ``unconstrained endpoint mt_rsp_data[0]``).

The first version of the macro case used ``setLocation`` on the macro as ``place_macro`` left
it, and stopped with ``ODB-0359`` (the instance is LOCKED) before the check ran. The case now
unlocks the macro, moves it and locks it again, so that the flow's own check is what stops it.

The same checks also stopped two real runs: the meter's grid with a rail on the outline and
the lookup's grid with a macro wall (both in their own records).
