Placement with the resized scan chains
======================================

Both levels were synthesized and placed again from commit 590aee0 (``make place-tsu``), with ten chains per partition and 42 in the top, and with the RTL fixes that the bench had called for since r02 and r04 (departure at full precision, counter start at the first ``tod_sync``, receive and transmit reset paths). Figures come from ``make report-place`` at SS in ``func`` with ideal clocks.

::

    tsu_port  REPORT cells 16163 (flops 3525, buffers 1220, SLVT 0.0%)
    tsu_port  REPORT utilization 59.1% (cells and taps over the core less macros)
    tsu_port  REPORT setup core_clk WNS 73.8 ps TNS 0.0 ps failing 0
    tsu       REPORT cells 97661 (flops 16696, buffers 8005, SLVT 0.2%)
    tsu       REPORT setup core_clk WNS -128.3 ps TNS -18748.1 ps failing 405
    tsu       REPORT   worst from _158535_/QN to u_cfg.reply_data[15]$_DFFE_PP_/D

==================  ===========  ===========
figure              r04          r06
==================  ===========  ===========
tsu core_clk WNS    -39.1 ps     -128.3 ps
tsu core_clk TNS    -1,233 ps    -18,748 ps
failing endpoints   93           405
tsu buffers         6,644        8,005
tsu_port core_clk   +15.8 ps     +73.8 ps
==================  ===========  ===========

The partition gained margin, and its floorplan check now passes every item (ten chains of 230 to 379 flops, 59.1% placed against 58.5%). The top lost 89 ps. Its five worst endpoints are all ``u_cfg.reply_data``, where a read frame's five entries are read from the register map in one cycle. That read was -20 ps in r04 and is now the binding path. The read can take two cycles, because a reply is needed at the merge about nineteen cycles after its Start, but the verdict bound of twelve cycles in the unit contract must be widened for it. That is the next RTL change. With it, the top is expected back near r04, since the other paths of r04 (the departure sum, the counter's apply path, the FCS output stage) were each within 40 ps.

The top is therefore outside the plan's 5% at the current RTL. No clock tree or route has been run on r06.

The top's floorplan check passed every item of r06 but one: the 60 scan pins of the new chains were placed on the south edge, because the pin script numbered the chains as 20 in the top and 8 per partition. The script now counts them from the scan plan and the ports. Its pin step was run again on r06's placement (``do-3_2_place_iop``), and the check then read ``CHECK pins PASS 0 pins off their edge or column``. The top has not been placed again with it. The partition's check passed whole, and the top's read, on r06:

::

    CHECK scan/count PASS 42 chains, target 42
    CHECK scan/length PASS longest 398 flops, limit 400, 16694 scan flops
    CHECK pins FAIL 60 pins off their edge or column {scan_in[52] (south)} ...
