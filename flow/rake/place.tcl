# SUPPLY
# Buffers that placement adds at the ports and on timing paths join no supply net by
# themselves.
global_connect
