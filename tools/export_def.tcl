# Placed DEF export

# Hand the layout on as DEF, since the open tools can't read this database
read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
