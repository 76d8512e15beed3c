# Descriptor SRAM write data with bit 5 of the first descriptor inverted
s/^\(        \.wdata \)(descriptor_wdata),$/\1(descriptor_wdata ^ (64'd1 << 5)),/
