design.patch
rtl.patch
model.patch
make_cases.patch
cases.patch
bench.patch
xcheck.patch
