# the router's stamp of its name and version, left out of the committed views so that they
# compare equal across its releases
strip_stamp = sed -i '/generated-by: /d'
