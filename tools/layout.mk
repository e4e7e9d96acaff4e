# pictures come from OpenROAD's viewer, since the place-and-route tool draws none
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# the router's own command for a net's layer range, followed by the range and the nets
NET_LAYERS := set_net_routing -layers

# the repairs' own setting that turns off their cures against crosstalk; left on, they put
# some 20,000 buffers on the top's pass-through crossing, which no constraint asks for
NO_NOISE_CURES := set_signoff_parts -noise_cures 0
