# fourth round, on the routed layout of the third
# The taps of u_line_buffer.g_data[3] were the earliest macro clock pins at SS
# after the third round: the read clock at 338.7 ps, 20.7 ps before the earliest
# register and 57.6 ps before the registers' mean less the planned 20 ps, and
# the write clock at 277.9 ps. Each tap buffer takes its input from the next
# buffer down the same ungated branch, which arrives about 29 ps later at SS
# (read tap: delaybuf_16_clk at 289.9 ps to delaybuf_15_clk at 319.5; write
# tap: delaybuf_32_clk at 202.2 ps to clkbuf_3_2__f_clk at 231.0, output pin
# arrivals on route-7's final database). Hold at the macro's inputs was 91.8 ps
# (read address) and 40.6 ps (write data) at FF before the move, and the
# round's hold repair runs after it.
move_clock_pin {clkbuf_macro_10/A} {delaynet_16_clk} {delaynet_15_clk}
move_clock_pin {clkbuf_macro_11/A} {delaynet_32_clk} {clknet_3_2__leaf_clk}
