================================================
001 Scan ports in functional mode (early run)
================================================

The early sign-off run on the global placement failed its ``sdc`` check
only: the functional constraints gave ``scan_clk``, ``scan_in[*]`` and
``scan_out[*]`` input and output delays against core_clk, and the
specification budgets no scan port in functional mode.

In functional mode ``scan_mode`` and ``scan_en`` are held at 0, so scan_clk
reaches no register, scan_in reaches only deselected scan inputs, and
scan_out carries a chain's last flip-flop that nothing outside uses. We
removed their port delays and bounded scan_in and scan_out by an 800 ps
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``;
scan_clk has no delay.

The flow's own check then failed, because the timer lists the 24 first scan
flip-flops of the chains as unconstrained endpoints although the bound times
them::

    Warning: There are 24 unconstrained endpoints.
      g_lane[19].u_eb_read.capture_data[18]$_DFF_P_/SI
    checks: 24 unconstrained endpoints

``flow/checks.tcl`` now passes an endpoint that such a bound gives a path,
and still fails one left without. We saw it fail once on a copy of the
constraints without the scan_in bound (``checks: 24 unconstrained
endpoints``).

========================  ==========================  ==========================
item                      before                      after
========================  ==========================  ==========================
early run, sdc            failed (scan port delays)   44 of 44 passed
early run, constrained    not recorded                19 of 19 passed
flow checks, func         passed                      passed
verdict                   not recorded                SIGNOFF PARTIAL, 5 passed
========================  ==========================  ==========================

The early run took 8 minutes. Its note lists ``core_rst_n``, ``lane_rst_n``
and ``mgmt_rst_n`` as timed by set_max_delay alone, with no port budget; the
scan ports are not in that note. Everything the early run leaves out (slack,
clocks, electrical and the layout checks) was unchecked here.
