# deliberate test bug: puts the FF model of wide mode in place of the SS one, so the flat top's model session
# at SS times the block with fast arcs and its port slacks leave the flat figures
import shutil
import sys

views = sys.argv[1] if len(sys.argv) > 1 else "build/colfax_dpd/views"
shutil.copyfile(f"{views}/colfax_dpd_wide_ff.lib", f"{views}/colfax_dpd_wide_ss.lib")
