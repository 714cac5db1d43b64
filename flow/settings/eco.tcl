# ECO settings

# repair targets on the finished layout (ps)
set eco_setup_margin 5
set eco_hold_margin 5

# sign-off's corner names for the scenes, as its parasitics files are named
set signoff_corners {ss SS ff FF}
