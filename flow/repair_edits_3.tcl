# third round, on the routed layout of the second
# rbuf_wr_row[2] (SDFHx1) drives 22.4 fF of wire to a load 39 um away, whose
# input slew was 323.9 ps at SS against 320 after the second round, the one
# slew miss left; the design repair does not size flops.
resize_cell {rbuf_wr_row[2]$_DFF_P_} {SDFHx1_ASAP7_75t_L} {SDFHx2_ASAP7_75t_L}
