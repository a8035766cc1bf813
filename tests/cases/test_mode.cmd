# test mode after traffic: capture, shift and rst_n with the digitizer stopped; strips 10 and 11 cross
dig reset 8
dig start
spi after_reset 100
spi read 0x00 =id
spi write 0x4a 0
spi write 0x4b 0
sync
dig wait_ready
dig burst 3 40
dig drain

# capture holds the outputs, then shift with every scan input at 0 flushes the chains
dig stop
dig test_mode 1 0
dig wait 200
dig test_mode 1 1
dig wait 1300
dig test_checks 200 190

# rst_n in capture
dig test_mode 1 0
dig reset 8
dig wait 200
dig test_checks 200 380

# functional again after rst_n
dig test_mode 0 0
dig reset 8
dig start
sync
spi after_reset 100
spi read 0x00 =id
spi write 0x4a 0
spi write 0x4b 0
sync
dig wait_ready
dig burst 3 40
dig drain
sync
spi read 0x06 =events
spi read 0x05 =refused
spi read 0x02 =sticky
