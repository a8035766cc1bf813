# triggers every second link_clk cycle across the end of a BIST on a written buffer; strips 10 and 11 cross
dig reset min
dig start
spi after_reset 100
spi read 0x00 =id
spi write 0x03 34
spi write 0x4a 0
spi write 0x4b 0
sync
dig wait_ready

# Each BIST starts with more than 330 bins written. A window at the end of the
# test seems 250 to 290 bins old next to the last bin written before it, so a
# count left from before the test would clear unwritten. The write comes at a
# fixed phase of the frame bits to clk, and at 9.97 ns the train starts one
# link_clk cycle later the second time, so that in one of the two its triggers
# reach the queue in the cycle in which bist_active falls.
repeat 2
sync
dig wait_ready
dig trigger must
dig wait 1600
dig drain
dig align_clk 3000
sync
spi write 0x01 4
spi wait_ns 302000
spi poll 0x02 0x0004 0x0006 20
spi read 0x02 0x000c 0x000e
dig wait_ns 309390
dig wait %i
dig burst 36 2
dig drain
end

# the same at 9.90 ns
sync
dig link_period_ps 9900
dig wait_ready
dig trigger must
dig wait 1600
dig drain
dig align_clk 3000
sync
spi write 0x01 4
spi wait_ns 302000
spi poll 0x02 0x0004 0x0006 20
spi read 0x02 0x000c 0x000e
dig wait_ns 309390
dig wait 1
dig burst 36 2
dig drain
sync
spi read 0x05 =refused
spi read 0x06 =events
spi read 0x07 =flagged
