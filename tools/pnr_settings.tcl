# laypnr settings of the ssw flow

# Leave out laypnr's noise cures, which buffer nets against crosstalk that no
# limit of the block asks for
set_signoff_parts -noise_cures 0
