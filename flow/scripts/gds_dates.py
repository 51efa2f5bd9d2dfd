import sys

import klayout.db as db

# the stream writer stamps every library and structure with the time of writing, so the same
# layout gave a different file in every run, and the top's LVS then took the partition's cell as
# unchecked. The file is written again without the dates.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
