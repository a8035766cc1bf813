# windows over bin 0 queued across a link reset; every third strip crosses, so all 32 are kept
dig reset min
dig start
spi after_reset 100
spi read 0x00 =id
spi write 0x03 50
repeat 11
spi write 0x41+3*%i 0
end
sync
dig wait_ready

# Seven triggers two bins apart, a lap of the bin count after the last link
# reset, the last one about bin 33 so that its window holds bins 1007 to 14.
# A link reset stops the count for about three bins, so the triggers of each
# lap come 1027 frames after those of the lap before. The write's 24th edge
# comes one clk period later each time, at a fixed phase of the frame bits to
# clk, so that the request rises in each clk cycle of a bin in turn.
repeat 8
dig at 8372+8216*%i
dig burst 7 16
dig align_clk 3000
sync
spi wait_clk %i
spi write 0x01 1
dig drain
end
sync
spi read 0x06 =events
spi read 0x07 =flagged
spi read 0x07 0
