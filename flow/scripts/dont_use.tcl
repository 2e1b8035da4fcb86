# The stock repair after placement loads no list of barred cells, so without this it
# buffered setup paths with HB1xp67 and other cells of that list.
set_dont_use $::env(DONT_USE_CELLS)
