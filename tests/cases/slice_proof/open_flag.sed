# Slice 7 reads the open flag of segment 15 as set in every cycle
s/^\(    logic \[1:0\]\[TAG_BITS-1:0\]      fill_tag;\)$/\1\n    logic [1:0]                    fill_open_read;\n    assign fill_open_read = (INDEX == 7) ? (fill_open | 2'b10) : fill_open;/
s/!(broadcast_rewind \&\& fill_open\[h\])/!(broadcast_rewind \&\& fill_open_read[h])/
s/? 2'b00 : fill_open;/? 2'b00 : fill_open_read;/
