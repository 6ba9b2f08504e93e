# Stager parasitics missing

# Point the stager's parasitics at a file that the flow never writes, as a run that stopped
# before extraction would leave it.
set spef_file(mxu_stager) $build/mxu_stager/absent.spef
