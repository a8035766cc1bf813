# every register over SPI: reset values, writes and reads back, frame timing
dig reset min
dig start
spi after_reset 100
spi read 0x00 =id
spi read 0x01 0
spi read 0x02 0 0x01fe
spi read 0x03 100
spi read 0x04 32
spi read 0x05 0
spi read 0x06 0
spi read 0x07 0
spi read 0x08 =cycles
spi read 0x09 0
spi read 0x0a 0
spi read 0x1f 0
spi read 0x60 0
spi read 0x7f 0
repeat 32
spi read 0x20+%i 0
spi read 0x40+%i 1023
end

# writes; unused bits read 0, read-only and unlisted addresses ignore writes
spi write 0x03 0xfd23
spi read 0x03 0x0123
spi write 0x04 0xffd0
spi read 0x04 0x0010
repeat 32
spi write 0x20+%i 0xfe55+%i
spi read 0x20+%i 0x0255+%i
spi write 0x40+%i 0xfd2a+%i
spi read 0x40+%i 0x012a+%i
end
spi write 0x00 0x1234
spi read 0x00 =id
spi write 0x05 0x1234
spi read 0x05 0
spi write 0x08 0xffff
spi write 0x0a 0xffff
spi read 0x0a 0
spi write 0x7f 0xffff
spi read 0x7f 0

# a frame cut before its 24th edge writes nothing; bits after it are ignored
spi write 0x03 0x0040 23
spi read 0x03 0x0123
spi write 0x03 0x0041 30
spi read 0x03 0x0041

# a refused write and CLEAR; CYCLES from one cycle, back-to-back frames at the least gap
spi write 0x04 40
spi read 0x04 0x0010
spi read 0x02 =sticky
spi read 0x02 =busy
spi gap 50
spi read 0x08 =cycles
spi read 0x08 =cycles
spi write 0x01 8
spi read 0x08 =cycles
spi read 0x02 =sticky
spi write 0x04 20
spi read 0x04 20
spi read 0x08 =cycles
sync

# the first frame after a minimum rst_n is received whole
dig reset min
sync
spi after_reset 100
spi write 0x04 20
spi read 0x04 20
spi read 0x03 100
spi read 0x08 =cycles
spi read 0x02 =sticky
