# Retimer reference model
