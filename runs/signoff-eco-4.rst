signoff-eco-4
=============

``signoff run signoff/lpcb_eco.toml -j 4 --record`` on the layout of
``route-eco-5``, beside the frozen version's views, its own checks and the
detailed routing of ``clean-1``. The verdict is FAIL, on rtl alone; every
other check passed, ir stayed open as the tool row, and equiv (the layout
against the resynthesized patched RTL) passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 696 s
   FAIL  rtl          3 of 6 items passed, 2457 s
           fail outputs: 3 of 918 outputs differ from the RTL: axi_rready, axil_bready, axil_rready
           fail registers: 362 of 13394 registers' next states differ from the RTL: ctx_rd_tag[0], ctx_rd_tag[1], ctx_rd_tag[2], ctx_rd_tag[3], ctx_rd_tag[4] and 357 more
           fail macros: 292 of 2456 macro inputs differ from the RTL: u_tag_table.u_response_ram.u_macro/ren_in, u_tag_table.u_response_ram.u_macro/wen_in, u_tag_table.u_address_ram.u_macro/ren_in, u_tag_table.u_address_ram.u_macro/wen_in, u_rsp_buffer.g_macro[3].u_ram.u_macro/raddr_in[0] and 287 more
           note: 16 registers of the RTL have no partner: clk_ready, mmio_wr_lane[0], rd_done_tag[4], rd_done_tag[3], rd_done_tag[2] and 11 more
   SIGNOFF FAIL lpcb_eco (not signed off): 27 passed; failed: rtl; open: ir; not applicable: antenna, rebuilt, levels, faults, record

The 16 registers are frozen logic that synthesis merged with others, the same
in the frozen and the ECO netlists, and the frozen version's rtl check passed
on them in ``signoff-5``. ``signoff run signoff/lpcb_eco.toml --only rtl`` on
the same database and the same patched RTL then passed in 103 s, and the whole
run was repeated as ``signoff-eco-5``, whose rtl check passed. The cause of
the failure was not found. The run's folder was kept for reference outside
the repository; its points list names only the registers, outputs and macro
inputs downstream of those 16.
