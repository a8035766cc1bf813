# latency at both ends of its range and outside it; strips 10 and 11 cross, four kept
dig reset 8
dig start
spi after_reset 100
spi read 0x00 =id
spi write 0x03 34
spi write 0x4a 0
spi write 0x4b 0
spi read 0x03 34
sync
dig wait_ready
dig burst 8 2
dig drain
sync

# outside the range: refused, the register keeps its value
spi write 0x03 33
spi read 0x03 34
spi read 0x02 =sticky
spi write 0x01 8
spi read 0x02 =sticky
spi write 0x03 751
spi write 0x04 3
spi write 0x04 33
spi read 0x03 34
spi read 0x04 32
spi read 0x02 =sticky
spi write 0x01 8
spi write 0x03 750
spi read 0x03 750
spi read 0x02 =sticky
sync
dig wait_ready
dig burst 8 2
dig drain
sync

# 32-strip events: every third strip crosses
spi write 0x41 0
spi write 0x44 0
spi write 0x47 0
spi write 0x4d 0
spi write 0x50 0
spi write 0x53 0
spi write 0x56 0
spi write 0x59 0
spi write 0x5c 0
spi write 0x5f 0
spi write 0x01 8
sync
dig burst 8 2
dig wait 200
dig burst 8 2
dig drain
sync
spi read 0x07 =flagged
spi read 0x07 >=1
spi read 0x06 =events
spi read 0x05 =refused
spi write 0x03 34
spi write 0x01 8
sync
dig wait_ready
dig burst 8 2
dig drain
sync
spi read 0x07 0
spi read 0x06 =events
