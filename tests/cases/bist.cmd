# BIST with events queued before it and triggers refused during it; strips 10 and 11 cross
dig reset 8
dig start
spi after_reset 100
spi read 0x00 =id
spi write 0x4a 0
spi write 0x4b 0
sync
dig wait_ready

# a whole BIST: the early trigger after it finds its window unwritten
sync
dig align 0
dig wait 150
dig burst_until_busy 6 12
dig wait 300
dig burst 4 20
spi align 7
spi write 0x01 4
spi read 0x02 0x0003 0x0003
spi poll 0x02 0x0004 0x0006 200
sync
spi read 0x02 0x000c 0x000e
spi read 0x09 0
dig trigger must
dig wait_ready
dig burst 4 30
dig drain
sync
spi read 0x05 =refused
spi read 0x05 >=4
spi read 0x06 =events
spi read 0x07 =flagged
spi read 0x07 >=1

# BIST started at the other write phases, each aborted by rst_n once running
repeat 7
sync
dig align 0
dig wait 150
dig burst_until_busy 6 12
dig wait 200
dig burst 4 20
dig expect_busy 1
spi align %i
spi write 0x01 4
spi read 0x02 0x0003 0x0003
spi read 0x02 0x0003 0x0003
sync
dig reset min
sync
spi after_reset 100
spi read 0x02 0 0x000e
spi write 0x4a 0
spi write 0x4b 0
sync
dig wait_ready
end
