# rst_n inside write frames, then every writable register read back; strips 10 and 11 cross
dig reset 8
dig start
spi after_reset 100
spi read 0x00 =id
spi write 0x4a 0
spi write 0x4b 0
sync
dig wait_ready

# rst_n after bit 4, 10 or 17 of a write frame that follows an odd count of writes, 9 ns after its 24th
# edge while the toggle crosses to clk, and after the frame
repeat 5
sync
spi write 0x03 0x00c8
spi write 0x2c 0x0155
spi write 0x4c 0x02aa
spi write 0x2d 0x0123
dig wait_ns 7891+666*%i
dig reset 8
sync
spi after_reset 100
spi read 0x03
spi read 0x04
repeat 32
spi read 0x20+%i
spi read 0x40+%i
end
spi write 0x4a 0
spi write 0x4b 0
sync
dig wait_ready
end

# a pedestal write during a first pass that waits for the second pass of the event before, and a read at the least gap
spi gap 50
repeat 8
sync
dig wait 190
dig burst 2 4
spi wait 6+8*%i
spi write 0x2c 0x0100+%i
spi read 0x2d
sync
dig drain
sync
spi read 0x2c
spi read 0x2d
end
sync
spi read 0x06 =events
spi read 0x05 =refused
