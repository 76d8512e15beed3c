# Counter set 0 takes every clock edge
s/^\(            \.enable      \)(set_enable),$/\1((s == 0) ? 1'b1 : set_enable),/
