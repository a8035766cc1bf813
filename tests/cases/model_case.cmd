# replay of the reference model's case, every output word compared
dig reset 8
spi after_reset 100
spi read 0x00 =id
spi model_config
sync
dig start file
dig model_triggers
dig drain
sync
spi read 0x06 =events
spi read 0x05 0
spi read 0x07 =flagged
