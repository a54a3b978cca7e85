Power grid for sign-off's IR figure
===================================

The last sign-off run read a static drop of 3.62% on VDD and 6.13% on VSS,
against the limit of 3% per rail. Its worst VSS point is the top macro of the
west line-buffer stack, 36 um north of the nearest VSS bump site:

.. code-block:: text

    fail drop/VDD: 3.618 % (at most 3), 25.3 mV at clkbuf_macro_8 (55.08, 178.47)
    fail drop/VSS: 6.1349 % (at most 3), 42.9 mV at u_line_buffer.g_data[0].u_ram.u_macro (18.22, 166.272)

Sign-off adds the macro power of the configuration to each register file's own
Liberty power, so it takes each 64x64 macro at about 6.1 mW and each 128x64 at
about 7.3 mW. The nine line-buffer macros then draw about 78 mA on each rail in
the north part of the west arm. No VSS site lies north of y = 130 um (the next
row, at 180 um, is within the 4 um edge clearance), so that current reaches the
two VSS sites at (30, 130) and (80, 130) through the upper layers.

Calibration
-----------

``flow/check_ir.tcl`` now takes ``IR_MACRO_MW`` (for example
``"fakeregfile_64x64 6.1 fakeregfile_128x64 7.3"``) in place of its own macro
figures. Its default stays at the required 1.5 and 2.5 mW. On the final
database of ``route-4`` with sign-off's workload power it reads nearly the same
figures and the same worst points as sign-off:

.. code-block:: text

    check_ir: macro power overridden to fakeregfile_64x64 6.1 fakeregfile_128x64 7.3
    check_ir: logic 22.24 mW, macros 108.50 mW
    check_ir: VDD 3.66% (25.6 mV) at FILLER_657_1000 (55.1340, 178.4700) from 12 bump sites, limit 3.0%
    check_ir: VSS 6.09% (42.6 mV) at u_line_buffer.g_data\[0\].u_ram.u_macro (18.2200, 166.2720) from 8 bump sites, limit 3.0%

Grid variants were measured on copies of that database whose supply wires were
removed and built again by the variant's ``flow/pdn.tcl``. The unchanged script
built this way reads 3.66% and 6.09% again.

Where the drop is made
----------------------

Each layer's resistance was scaled in turn on the calibrated database, VSS only.
A vertical layer (M5, M7, M9) at a hundredth of its resistance removes far more
drop than any via layer or the rails, so the drop is made in carrying current
north and south in the upper mesh, and not in the via stacks or the macros' M4
pin connections.

.. list-table::
   :header-rows: 1

   * - resistance scaled to 1%
     - VSS drop
   * - none
     - 6.09%
   * - M9
     - 1.89%
   * - M7
     - 2.89%
   * - M8
     - 4.07%
   * - M5
     - 4.07%
   * - M6
     - 5.30%
   * - V8, V7, V6
     - 5.65%, 5.94%, 5.85%
   * - V5, V4, M4
     - 6.05%, 6.01%, 5.84%
   * - M1, M2 and V1
     - 6.05%

M7 had one 0.544 um strap per rail every 10.8 um, the widest that the layer's
width table allows. M8 and M9 had one 2 um strap per rail every 10 um, which
is their MAXWIDTH, and their spacing rule asks 1 um between wide straps.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - before: M7 at 10.8 um, one 2 um M8 and M9 strap per rail in 10 um
     - 3.66%
     - 6.09%
   * - a second 1 um M8 and M9 stripe set per rail beside the first
     - 3.66%
     - 6.09%
   * - two 1.5 um M8 and M9 straps per rail in 10 um, 1 um apart
     - 3.34%
     - 5.63%
   * - M7 at 5.4 um
     - 3.16%
     - 5.07%
   * - M7 at 2.7 um
     - 2.79%
     - 4.29%
   * - M7 at 2.7 um and two 1.5 um M8 and M9 straps per rail (kept)
     - 2.61%
     - 4.01%

The second stripe set built nothing. pdngen dropped it without a message, and
the database kept 18 M8 shapes per net. One stripe set with the nets repeated
(``-nets {VDD VDD VSS VSS}``) builds the pair pattern. Two 1.5 um straps give
each rail 3 um of metal in every 10 um where one strap gave 2, and the bump
sites still fall on a strap of their own rail. M7 at a quarter of its pitch
gains more than its metal alone would, because each M6 strap meets four times
as many M7 straps of its rail, each with its own V6 array.

With the kept grid the worst VSS point moves to the top row between the second
and third line-buffer stacks (``FILLER_655_820`` at 45.4, 178.2). At the
required macro power the project's own check reads VDD 1.53% and VSS 1.84%,
against 1.86% and 2.47% before.

Sign-off's figure stays over 3% on VSS. Halving the resistance of any one
layer of the kept grid leaves between 3.27% (M9) and 4.01% (V5), and M7, M8 and
M9 are at their width limits. The rest of the drop comes from feeding each bump
at one point on one strap. Feeding each site over a 16 um square of M9 instead
reads 1.89% and 3.11% with the kept grid (2.67% and 4.76% with the old one).

Signal capacity
---------------

Global routing with the flow's layer adjustments, on the main checkout's placed
database (old grid) and on the one placed here with the kept grid, both from
the same synthesized netlist, ended without overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - old grid, resource
     - old grid, usage
     - kept grid, resource
     - kept grid, usage
   * - M2
     - 237,960
     - 48.3%
     - 237,920
     - 48.3%
   * - M5
     - 612,453
     - 30.8%
     - 612,453
     - 31.0%
   * - M6
     - 456,517
     - 34.2%
     - 456,445
     - 36.4%
   * - M7
     - 464,478
     - 8.1%
     - 294,105
     - 10.4%
   * - total, M2 to M7
     - 2,806,205
     - 34.2%
     - 2,635,720
     - 36.2%

M7 loses 37% of its resource and stays the emptiest layer.

The notch
---------

The kept grid stays out of the notch, as the old one did, because pdngen cuts
its straps at the routing obstructions placed there. The floorplan check finds
no special wire, cell or row in the notch of the database placed here. The
layout check's notch item now reads every routed shape from the wire encoding,
and on the final database of ``route-4`` it finds nothing of the block in the
notch. The 11 nets that the floorplan check reports there are routing guides
only.

Not checked
-----------

No routed database with the kept grid exists yet, so sign-off's own IR figure,
its DRC on the new straps (V6 arrays at the 2.7 um M7 pitch, the 1 um M8 and M9
gaps) and detailed routing were not run. The IR figures above come from
signal routing built for the old grid. The two global routes use different
placements.
