design.patch
rtl.patch
