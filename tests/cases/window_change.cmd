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

# pedestal and threshold writes swept across first passes, each followed by a read; strips 0, 3, 16 and 31
# cross, and strip 4 while its pedestal is 0, so eleven strips are kept
spi write 0x04 32
spi write 0x4a 1023
spi write 0x4b 1023
spi write 0x40 0
spi write 0x43 0
spi write 0x44 200
spi write 0x50 0
spi write 0x5f 0
sync
dig wait_ready

# the first trigger's pass meets the write, the second comes after the first event has left
repeat 4
sync
dig wait 194+10*%i
dig trigger
dig wait 298
dig trigger
spi write 0x24 900
spi read 0x03
sync
dig wait 199+10*%i
dig trigger
dig wait 298
dig trigger
spi write 0x24 0
spi read 0x24
end

# strips at the lane boundaries, and the threshold of strip 4
sync
dig wait 200
dig trigger
dig wait 298
dig trigger
spi write 0x2f 600
spi read 0x30
sync
dig wait 210
dig trigger
dig wait 298
dig trigger
spi write 0x30 600
spi read 0x2f
sync
dig wait 220
dig trigger
dig wait 298
dig trigger
spi write 0x3f 600
spi read 0x20
sync
dig wait 205
dig trigger
dig wait 298
dig trigger
spi write 0x20 600
spi read 0x3f
sync
dig wait 205
dig trigger
dig wait 298
dig trigger
spi write 0x44 1023
spi read 0x49
sync
dig wait 215
dig trigger
dig wait 298
dig trigger
spi write 0x44 200
spi read 0x25
sync
dig wait 215
dig trigger
dig wait 298
dig trigger
spi write 0x2f 0
spi read 0x44
sync
dig wait 195
dig trigger
dig wait 298
dig trigger
spi write 0x30 0
spi read 0x3f
sync
dig drain
sync
spi read 0x06 =events
spi read 0x07 0
