# laypnr's repair would buffer every net into or over the tiles and SRAMs
# against crosstalk, which sign-off does not model and no limit asks for
set_signoff_parts -noise_cures 0
