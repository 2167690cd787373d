# REPAIR AFTER GLOBAL ROUTE
# Setup repair takes no buffers out here, so that the hold buffers of the tree
# stage stay: removed, they were only put back by hold repair under new names.
set ::env(SKIP_BUFFER_REMOVAL) 1
