region-1
========

An experiment, not in the flow, on the RTL of ``route-17`` (commit 57ad1be) in
a scratch clone on 6 threads: the registers of the merge decision, 4,349 of
them (the command FIFO slots and control, the decoded input register, the line
table, the decision and credit registers that ``route-17``'s failing paths end
at), were put in one group with an EXCLUSIVE region under the inner corner,
from (44.82, 59.67) to (120.15, 89.64) um, 2,258 um2 for 1,579 um2 of member
cells (70%), because in this release both placers kept every other cell out
of a region of any type. For global placement alone the placement blockages
of the notch and the macro channels were replaced by fixed blocks of their
size, since they left the region a negative free area.

The placement put the three groups where the Specification's floorplan wants
them. Median register positions in um:

.. list-table::
   :header-rows: 1

   * - registers
     - ``route-17``
     - ``region-1``
   * - command FIFO slots
     - (161, 72)
     - (74, 82)
   * - decoded input register
     - (154, 76)
     - (83, 82)
   * - line table addresses
     - (63, 74)
     - (79, 67)

Placement gave 61,663 cells at 55.9% of the L, and the tree 66,881 at 60.1%.
The worst setup paths on the placement estimate, after placement (-869.0 ps)
and after the tree (-483.1 ps), were all from the ``scan_en`` input to
scan-enable pins, which the flow leaves free and sign-off does not time in
func mode; functional paths were not listed in those reports, so their
margin was not read. Global routing of the stage had not finished its first
routing pass after more than an hour (over 45 of its 50 extra iterations to
remove overflow, against 13 in ``route-17``), with the registers packed in
the box and their logic kept outside it. The experiment was ended there with
the working session. Whether an inclusive placement guide, which binds only
its members, can be had in this release was not found.
