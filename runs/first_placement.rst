First placement
===============

The first placement of the full design on the L floorplan (commit 16f1e3c) came out of global placement with a worst
setup slack of -1,190 ps and 6,613 failing endpoints. Every one of the worst endpoints was a scan-enable pin::

    0* | ... | -1189.936 | -1439.0 | -2908128.8 | 6613 | u_chroma_rescaler.g_entry\[23\].entry_data\[2\]$_DFF_P_/SE

Cause
-----

``scan_en`` drives the SE pin of every one of the 8,781 scan flops and the test enable of the 149 clock gates. The flow
leaves it free, so that shift paths are repaired together with the functional ones, and times it from the pixel clock.
With no fanout limit the resizer built one chain of about 30 buffers across the block, and the far end arrived about
2 ns late.

Fix
---

The flow alone sets a maximum fanout of 24 (flow/scripts/platform.tcl), not the SDC, so that repair_design builds a
tree for ``scan_en`` and the other wide nets. Sign-off holds ``scan_en`` constant in each mode, so the limit costs
nothing there.

========================== ============== =============
Figure                     Before         After
========================== ============== =============
WNS at SS (ps)             -1,189.9       -1.2
TNS at SS (ps)             -2,908,129     -1.6
Placed cells               n/a            53,786
Utilization over the L     n/a            52.96%
========================== ============== =============

The RTL of commit 13e8cf1 placed at -3.5 ps WNS and -20.2 ps TNS, inside the target of -47 ps. Its worst path is a
stage of lane 0's divider (``g_stage[1].bits_q[11]`` to ``g_stage[2].remainder_q``, about 25 AO/OA cells), then a
lane row sum, the fusion variance and a lane product, all within 4 ps of zero. The bit-slice stage scripted 1,684
registers (702 in each lane, 120 in the IN read register, 48 each in G1 and G2, 64 in DET) and the worst displacement
after detailed placement was 0.000 um.

Not checked at this stage: hold, the clock tree, routability (no global route was run) and the power grid's drop.
