# The router's cures of nets beside and over the lanes added about 10,000
# buffers to the top at its first global route, and no limit asks for them.
set_signoff_parts -noise_cures 0
