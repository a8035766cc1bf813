# frame bits of each port offset by 0 to 7 cycles; strips 7, 8, 23 and 24 cross
dig reset 8
dig start
spi after_reset 100
spi read 0x00 =id
spi write 0x47 0
spi write 0x48 0
spi write 0x57 0
spi write 0x58 0
sync
dig wait_ready
repeat 8
sync
dig offset 1 %i
dig offset 2 %i
dig offset 3 %i
dig wait 16
sync
spi read 0x02 =sticky
spi write 0x01 8
spi wait 16
sync
dig burst 2 30
dig drain
sync
spi read 0x02 =sticky
end
sync

# port 0 moves: the phase stays where it was taken
dig offset 1 0
dig offset 2 0
dig offset 3 5
dig offset 0 3
dig wait 16
sync
spi read 0x02 =sticky
spi write 0x01 8
spi wait 16
sync
dig burst 3 30
dig drain
sync
spi read 0x02 =sticky
spi read 0x02 0x0200 0x0200
