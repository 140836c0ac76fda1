# Norma-WCB reference model
