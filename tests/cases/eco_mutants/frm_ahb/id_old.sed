# ID keeps its revision 1.0 value
s/ID_VALUE = 32'h46524D02;/ID_VALUE = 32'h46524D01;/
