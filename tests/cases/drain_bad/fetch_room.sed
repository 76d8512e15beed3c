# Descriptor fetch waiting for one more place of prefetch room than a pair needs
s/prefetch_room >= (fetch_data ? 3'd4 : 3'd2)/prefetch_room > (fetch_data ? 3'd4 : 3'd2)/
