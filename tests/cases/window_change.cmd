# WINDOW, LATENCY, PEDESTAL and THRESHOLD written while passes run; strips 10 and 11 cross
dig reset 8
dig start
spi after_reset 100
spi read 0x00 =id
spi write 0x4a 0
spi write 0x4b 0
sync
dig wait_ready
dig burst 6 2
dig wait 700
dig burst 3 40
dig drain
spi wait 20
spi write 0x04 16
spi write 0x03 50
sync
dig wait_ready
dig burst 6 2
dig wait 1300
dig burst 3 40
dig drain
spi wait 20
spi write 0x4a 1023
spi write 0x2b 200
spi write 0x2c 300
sync
dig burst 4 2
dig wait 1300
dig burst 2 40
dig drain
spi wait 10
spi write 0x04 8
spi write 0x4a 0
sync
spi read 0x04 8
spi read 0x03 50
spi read 0x06 =events
spi read 0x07 0
