# Release 1.0's placement, with the spare cells put in as soon as global placement returns, so that the scan
# stitching that follows takes their flops into the chains. The placement script stays as release 1.0 froze it.
trace add execution global_placement leave {apply {args {uplevel #0 {source spares/spares.tcl}}}}
source flow/place.tcl
