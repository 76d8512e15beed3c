# Slice 5 reads bit 0 of the tag of segment 11 as set in every cycle
s/^\(    logic \[1:0\]\[TAG_BITS-1:0\]      fill_tag;\)$/\1\n    logic [1:0][TAG_BITS-1:0]      fill_tag_read;\n    assign fill_tag_read = (INDEX == 5) ? (fill_tag | {TAG_BITS'(1), TAG_BITS'(0)}) : fill_tag;/
s/row_tag = fill_tag;/row_tag = fill_tag_read;/
s/busy_tags\[fill_tag\[h\]\]/busy_tags[fill_tag_read[h]]/
