# Output valid flops of the gearbox left without reset
s/offer_valid <= '0;/offer_valid <= offer_valid;/
