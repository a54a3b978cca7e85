First synthesis
===============

The full RTL was synthesized with ``make synth`` (Yosys with the slang
frontend, LVT cells of the slow corner, ABC mapping for a 1176 ps period,
``MERGE_LINES`` = 64). The floorplan stage then swapped every flip-flop for its
scan twin and sized the L from the result.

Result
------

.. code-block:: text

       66088 9.02E+03 cells
       14500   4228.2   DFFHQNx1_ASAP7_75t_L
         314   82.406   ICGx1_ASAP7_75t_L
           4        -   fakeregfile_128x64
          13        -   fakeregfile_64x64
    scan: 14500 flip-flops swapped to SDFH
    outline: cells 10078 um2, macros 4167 um2, L of 27393 um2 at 52%, box side 192.24 um
    outline: box 192.24 um, notch 96.12 um, L 27717 um2, utilization of the L 51.4%

The plan's estimate was about 41,000 cells before the clock tree and hold
repair, with 11,000 scan flip-flops. Synthesis gives 66,088 cells, of which
14,500 are flip-flops, so the bridge is about 60% over the planned size before
placement adds anything.

The first attempt produced only 16 macros. The request macro of the tag table
(``u_tag_table.u_request_ram``) has no read data that any unit uses, so Yosys
removed it. The synthesis script now keeps every macro instance and stops unless
exactly 17 are present, because the memory set and the floorplan are fixed.
The RTL still leaves ``ctx_rd_pl`` and ``ctx_rd_offset`` unread at the top.

Outline
-------

The box is the smallest multiple of 2.16 um whose L holds the scan netlist and
the macros at 52%: 192.24 um with a 96.12 um notch, replacing the trial box of
184 um. It is derived by the floorplan script while ``die_side`` and
``notch_side`` are empty in ``flow/settings.tcl``, and is to be written there
when the RTL is frozen.

Size against the merge line count
---------------------------------

The RTL as committed at the time was synthesized at both ends of the allowed
range with the same script.

.. list-table::
   :header-rows: 1

   * - ``MERGE_LINES``
     - cells
     - flip-flops
     - cell area
   * - 64
     - 66,088
     - 14,500
     - 9,020 um2
   * - 48
     - 57,792
     - 13,484
     - 8,063 um2

Each merge line costs about 520 cells. Placement added 3,924 cells at 64 lines
(``placement-2``), so 48 lines would place near 61,700 cells, and no value in the
range comes near 48,000. The 48-line netlist was not placed. The flow stays at
64, the RTL default, and the planned size needs correcting in the
specification rather than in the line count.
