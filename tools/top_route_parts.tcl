# Top global routing: noise repair off

# Repair on global routes buffers no net against the noise of its
# neighbours, which no limit of the specification asks for: at the top it
# put some 27,000 buffers on the nets into and over the slices.
set_signoff_parts -noise_cures 0
