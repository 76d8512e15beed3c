# Descriptor SRAM write data with padding bit 57 inverted
s/^\(        \.wdata \)(descriptor_wdata),$/\1(descriptor_wdata ^ (64'd1 << 57)),/
