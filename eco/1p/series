# Patches of release 1.7, the ECO of the single-port derivative, applied in
# order after the release 1.3 patches (eco/series) and the release 1.6
# patches (1p/series) to the ECO's own copy of the sources
design.patch
rtl.patch
model.patch
make_cases.patch
cases.patch
bench.patch
xcheck.patch
