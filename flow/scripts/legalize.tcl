# Legalization after global placement

# Legalize before the repair
# Global placement leaves a few cells inside the channel blockages and the keep-out, and the
# legalizer can move them by a millimetre. Legalized here, their long nets are buffered by the
# repair that follows instead of being left to the detailed placement.
detailed_placement
