s/plain_sync_0/spare_g002_sync/g
