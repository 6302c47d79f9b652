# Constraints shared by every mode
