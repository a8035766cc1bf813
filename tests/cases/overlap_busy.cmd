# overlapping windows and bursts across both edges of busy; strip 5 crosses, three kept
dig reset 8
dig start
spi after_reset 100
spi read 0x00 =id
spi write 0x04 16
spi write 0x03 40
spi write 0x45 0
sync
dig wait_ready

# two triggers in one bin, then windows that overlap
dig burst 2 2
dig drain
dig burst 4 24
dig drain

# compliant bursts stop at the first busy: every trigger must be taken
repeat 3
dig burst_until_busy 20 2
dig wait_ready
end
dig drain

# a compliant burst that starts in the cycle busy falls
dig burst 12 2
dig wait_ready
dig burst_until_busy 20 2
dig drain

# overload through both edges of busy; refused triggers are counted
dig burst 24 2
dig wait 120
dig burst 16 4
dig drain
sync
spi read 0x06 =events
spi read 0x05 =refused
spi read 0x05 >=1
spi read 0x07 =flagged
spi read 0x02 =busy
