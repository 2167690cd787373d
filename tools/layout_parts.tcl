# NOISE CURES
# laypnr's repair buffers every net into or over a hardened block for crosstalk
# (RSZ-9972), whether or not a limit asks for it. No limit of the specification
# does, and the sign-off timer reads no coupling. At the tile that was 4,817
# buffers after global route and most of the placer's 5,085 in run 06. The
# setting is kept in the database, so it holds for every later stage.
set_signoff_parts -noise_cures 0
