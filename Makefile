# Norma-WCB

include flow/flow.mk
