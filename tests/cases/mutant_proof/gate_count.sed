# Counter set 0 takes every clock edge and counts each one as a packet
s/^\(            \.enable      \)(set_enable),$/\1((s == 0) ? 1'b1 : set_enable),/
s/^\(                packets <= packet_base + \)32'(good_hit);$/\1((s == 0) ? 32'd1 : 32'(good_hit));/
