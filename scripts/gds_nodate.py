# Writes a GDS again without its write date, so that a rebuild gives the
# same bytes and the hand-off manifest can be checked.
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
