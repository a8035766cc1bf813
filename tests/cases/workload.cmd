# sustained triggers with four kept strips, 32-bin window, latency 100
dig reset 8
dig start
spi wait_ns 200
spi read 0x00 =id
spi write 0x49 0
spi write 0x4a 0
spi write 0x28 500
spi write 0x2b 300
sync
dig wait_ready
dig sustain 60 100 120
dig drain

# isolated triggers for the latency from the pad to the first beat
repeat 3
dig trigger
dig drain
end
sync
spi read 0x06 =events
spi read 0x05 =refused
spi read 0x07 =flagged
spi read 0x02 =sticky
spi read 0x02 0x0600 0x0601
dig figures
