# Patches of the level of release 1.7, applied after the derivative's
# patches (1p/series) to the level's own copy. Release 1.8 carries the other
# release 1.7 patches of this folder in fixes/series.
design.patch
