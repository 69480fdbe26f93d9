s/155\.0 ps   met (limit 200)/155.0 ps   within (limit 200)/
