# events with 6, 8, 7 and 32 kept strips, and a derandomizer filled to busy
dig reset 8
dig start
spi after_reset 100
spi read 0x00 =id
spi write 0x43 0
spi write 0x44 0
spi write 0x45 0
spi write 0x46 0
spi write 0x22 600
spi write 0x27 900
sync
dig wait_ready
dig burst 4 40
dig drain
sync
spi write 0x41 0
spi write 0x42 0
sync
dig burst 4 40
dig drain
sync
spi write 0x40 0
spi write 0x46 1023
sync
dig burst 4 40
dig drain
sync
spi write 0x48 0
spi write 0x4b 0
spi write 0x4e 0
spi write 0x51 0
spi write 0x54 0
spi write 0x57 0
spi write 0x5a 0
spi write 0x5d 0
spi write 0x5f 0
sync

# 32-strip events back to back, headers held behind the samples
dig burst 6 2
dig drain

# spaced so that the passes finish between triggers: the derandomizer fills and raises busy
dig paced 12 300
dig drain
sync
spi read 0x06 =events
spi read 0x05 =refused
spi read 0x07 =flagged
