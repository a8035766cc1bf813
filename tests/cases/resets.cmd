# each reset alone in mid-traffic, at each write phase, at its minimum length and together
# window 4, latency 6, strip 20 crosses (three kept), so the buffer refills in 12 bins
dig reset min
dig start
spi after_reset 100
spi read 0x00 =id
spi write 0x04 4
spi write 0x03 6
spi write 0x54 0
sync
dig wait_ready
dig burst 4 12
dig drain

# core reset with triggers queued and in flight; a trigger and a frame right after it
repeat 8
sync
dig align 0
dig wait 200
dig burst_until_busy 12 4
dig wait_ready
dig trigger
dig drain
spi align %i
spi write 0x01 2
spi read 0x03 6
sync
end

# link reset: queued triggers complete with their samples, the phase realigns to the next frame bit
repeat 8
sync
dig align 0
dig wait 200
dig burst_until_busy 12 4
dig wait 40
dig burst 8 3
dig wait_ready
dig trigger
dig drain
spi align %i
spi write 0x01 1
spi read 0x04 4
sync
end

# both together, and rst_n during them
sync
dig align 0
dig wait 200
dig burst_until_busy 12 4
dig wait_ready
dig trigger
dig drain
spi align 3
spi write 0x01 3
sync
dig align 0
dig wait 250
dig reset min
spi align 0
spi write 0x01 3
sync
spi after_reset 100
spi write 0x04 4
spi write 0x03 6
spi write 0x54 0
sync
dig wait_ready
dig trigger
dig drain

# rst_n at its minimum length, released at each phase, with traffic in flight
repeat 8
sync
dig align %i
dig burst 3 4
dig reset min
dig burst 6 3
sync
spi after_reset 100
spi write 0x04 4
spi read 0x04 4
spi write 0x03 6
spi write 0x54 0
sync
dig wait_ready
dig trigger
dig burst_until_busy 8 4
dig drain
end
sync
spi read 0x05 =refused
spi read 0x06 =events
