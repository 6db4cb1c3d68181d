# The router's repairs also buffer nets against crosstalk from their
# neighbours, which no limit of this design asks for.
set_signoff_parts -noise_cures 0
