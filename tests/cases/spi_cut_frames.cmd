# read frames cut at every rising edge, each followed by a whole read, a write and a read-back
dig reset min
dig start
spi after_reset 100
spi gap 50
spi read 0x00 =id

# spi_cs_n rises 50 ns after the last falling edge
repeat 25
spi cut_read 0x03 %i
spi read 0x00 =id
spi write 0x03 200+%i
spi read 0x03 200+%i
end

# spi_cs_n rises while spi_sclk is high, and spi_sclk falls after it
repeat 24
spi cut_read 0x03 1+%i high
spi read 0x00 =id
spi write 0x03 300+%i
spi read 0x03 300+%i
end

# a write or a second cut frame between a cut frame and the next read
repeat 8
spi cut_read 0x03 8+%i
spi write 0x2c 0x0100+%i
spi read 0x2c 0x0100+%i
spi cut_read 0x03 8+%i
spi cut_read 0x2c 20+%i
spi read 0x00 =id
end

# a cut write frame after a cut read
spi cut_read 0x03 12
spi write 0x03 0x0080 12
spi read 0x03 0x0143
spi cut_read 0x2c 10
spi read 0x03 0x0143
spi read 0x2c 0x0107

# pairs of whole reads at spi_sclk periods of 100 to 109 ns, so that the
# turnaround byte falls at another count of clk cycles after the 8th edge
repeat 10
spi period_ns 100+%i
spi read 0x00 =id
spi read 0x03 0x0143
end
spi period_ns 100
